    // ring host
    logic [7:0] ring_return [7];
    int ring_return_count = 0;
    int ring_packets_back = 0;
    bit ring_waiting = 1'b0;
    bit ring_watch = 1'b0;

    // returned bytes, as the previous cycle left them at ring_out
    always @(posedge clk_ring) begin
        if (ring_watch && $isunknown(ring_out_valid)) begin
            fail("ring_out_valid unknown");
        end
        if (!ring_watch) begin
            ring_return_count = 0;
        end else if (ring_out_valid === 1'b1) begin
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
            if (ring_return_count != 0 && ring_return_count != 7) begin
                fail($sformatf("partial packet of %0d bytes on ring_out", ring_return_count));
            end
            ring_return_count = 0;
        end
    end

    // one packet out and back; status -1 when nothing came back. With
    // start_now the first byte goes out right after the current edge.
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
        ring_waiting = 1'b0;
        if (ring_packets_back == count_before) begin
            status = -1;
            value = data;
            return;
        end
        status = ring_return[6];
        value = {ring_return[2], ring_return[3], ring_return[4], ring_return[5]};
        if (ring_return[0] != {write, 3'b000, 4'(hop - 9)} || ring_return[1] != 8'(address)) begin
            fail($sformatf("packet hop %0d address 0x%02x came back with header 0x%02x 0x%02x", hop, address,
                           ring_return[0], ring_return[1]));
        end
        if (!(status == STATUS_ACCEPTED && !write) && value != data) begin
            fail($sformatf("packet hop %0d address 0x%02x status 0x%02x: data 0x%08x came back as 0x%08x", hop,
                           address, status, data, value));
        end
    endtask

    task automatic reg_write(input int hop, input int address, input logic [31:0] data);
        int status;
        logic [31:0] value;
        ring_access(1'b1, hop, address, data, status, value);
        if (status != STATUS_ACCEPTED) begin
            fail($sformatf("write of hop %0d address 0x%02x: status %0d, expected accepted", hop, address, status));
        end
    endtask
