    // ring host
    localparam int RING_TIMEOUT = 100;

    logic [7:0] ring_return [7];
    int ring_return_count = 0;
    int ring_packets_back = 0;
    bit ring_waiting = 1'b0;
    bit ring_partial_allowed = 1'b0;
    bit ring_watch = 1'b0;

    always @(posedge clk_ring) begin
        if (ring_watch && x_checks && $isunknown(ring_out_valid)) begin
            fail("ring_out_valid unknown");
        end
        if (!ring_watch) begin
            ring_return_count = 0;
        end else if (ring_out_valid === 1'b1) begin
            if (x_checks && $isunknown(ring_out_data)) begin
                fail("ring_out_data unknown while valid");
            end
            if (ring_return_count < 7) begin
                ring_return[ring_return_count] = ring_out_data;
            end
            ring_return_count++;
            if (ring_return_count == 7) begin
                ring_packets_back++;
                if (!ring_waiting) begin
                    fail("a packet came back on ring_out with none outstanding");
                end
            end else if (ring_return_count == 8) begin
                fail("more than seven consecutive bytes on ring_out");
            end
        end else begin
            if (ring_return_count != 0 && ring_return_count != 7 && !ring_partial_allowed) begin
                fail($sformatf("partial packet of %0d bytes on ring_out", ring_return_count));
            end
            ring_return_count = 0;
        end
    end

    // one packet out and back; status -1 when nothing came back
    task automatic ring_access(input bit write, input int hop, input int address, input logic [31:0] data,
                               output int status, output logic [31:0] value, input bit start_now = 1'b0);
        logic [7:0] bytes [7];
        int count_before;
        int waited;
        bytes[0] = {write, 3'b000, 4'(hop)};
        bytes[1] = 8'(address);
        bytes[2] = data[31:24];
        bytes[3] = data[23:16];
        bytes[4] = data[15:8];
        bytes[5] = data[7:0];
        bytes[6] = 8'h00;
        count_before = ring_packets_back;
        ring_waiting = 1'b1;
        for (int k = 0; k < 7; k++) begin
            if (k > 0 || !start_now) begin
                @(posedge clk_ring);
            end
            #(DRIVE_NS) ring_in_data = bytes[k];
            ring_in_valid = 1'b1;
        end
        @(posedge clk_ring);
        #(DRIVE_NS) ring_in_data = 8'h00;
        ring_in_valid = 1'b0;
        waited = 0;
        while (ring_packets_back == count_before && waited < RING_TIMEOUT) begin
            @(posedge clk_ring);
            waited++;
        end
        if (ring_packets_back == count_before) begin
            ring_waiting = 1'b0;
            status = -1;
            value = data;
            return;
        end
        ring_waiting = 1'b0;
        status = ring_return[6];
        value = {ring_return[2], ring_return[3], ring_return[4], ring_return[5]};
        if (ring_return[0] != {write, 3'b000, 4'(hop - 9)} || ring_return[1] != 8'(address)) begin
            fail($sformatf("packet hop %0d address 0x%02x came back with header 0x%02x 0x%02x",
                           hop, address, ring_return[0], ring_return[1]));
        end
        if (status > STATUS_UNKNOWN) begin
            fail($sformatf("packet hop %0d address 0x%02x came back with status 0x%02x", hop, address, status));
        end
        if (!(status == STATUS_ACCEPTED && !write) && value != data) begin
            fail($sformatf("packet hop %0d address 0x%02x status 0x%02x: data 0x%08x came back as 0x%08x",
                           hop, address, status, data, value));
        end
    endtask

    function automatic logic [31:0] read_pattern(input int hop, input int address);
        return 32'hA5C3_0000 | (hop << 8) | address;
    endfunction

    task automatic ring_expect(input bit write, input int hop, input int address, input logic [31:0] data,
                               input int expected, input string what);
        int status;
        logic [31:0] value;
        ring_access(write, hop, address, write ? data : read_pattern(hop, address), status, value);
        if (status < 0) begin
            fail($sformatf("%s: %s hop %0d address 0x%02x never came back", what, write ? "write" : "read",
                           hop, address));
        end else if (status != expected) begin
            fail($sformatf("%s: %s hop %0d address 0x%02x status 0x%02x, expected 0x%02x", what,
                           write ? "write" : "read", hop, address, status, expected));
        end
    endtask

    task automatic reg_write(input int hop, input int address, input logic [31:0] data);
        ring_expect(1'b1, hop, address, data, STATUS_ACCEPTED, "register write");
    endtask

    task automatic reg_read(input int hop, input int address, output logic [31:0] value);
        int status;
        ring_access(1'b0, hop, address, read_pattern(hop, address), status, value);
        if (status < 0) begin
            fail($sformatf("read hop %0d address 0x%02x never came back", hop, address));
        end else if (status != STATUS_ACCEPTED) begin
            fail($sformatf("read hop %0d address 0x%02x status 0x%02x, expected accepted", hop, address, status));
        end
    endtask

    task automatic reg_expect(input int hop, input int address, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
        logic [31:0] value;
        reg_read(hop, address, value);
        if ((value & mask) != (expected & mask)) begin
            fail($sformatf("%s: hop %0d address 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, hop,
                           address, value, expected, mask));
        end
    endtask
