    // clk_core edges, as gating_probes counts them
    longint core_first_ps = -1;

    always @(posedge clk_core) begin
        if (core_first_ps < 0) begin
            core_first_ps = now_ps();
        end
    end

    // clk_core edges up to time t, and the time of edge n
    function automatic int edges_by(input longint t);
        return int'((t - core_first_ps) / CORE_PS) + 1;
    endfunction

    function automatic longint edge_time(input int n);
        return core_first_ps + longint'(n - 1) * CORE_PS;
    endfunction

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

    // A node raises its request at clk_ring edge 6 + 2p of a packet, and its
    // clk_core half completes the access in the cycle after the third
    // clk_core edge after it, or the fifth in a lane (Ring, Timing).
    function automatic int access_delay(input int hop);
        return (hop == 0) ? 3 : 5;
    endfunction

    // One packet, started so that its node completes the access after
    // clk_core edge target. The last idle clk_ring cycle before the packet
    // is stretched to put the request aim_offset_ps after a clk_core edge.
    task automatic aimed_access(input bit write, input int hop, input int address, input logic [31:0] data,
                                input int target, output int status, output logic [31:0] value, output bit aimed);
        longint request;
        longint start;
        longint stretch;
        request = edge_time(target - access_delay(hop)) + aim_offset_ps;
        start = request - (7 + 2 * hop) * RING_PS;
        @(posedge clk_ring);
        stretch = start - now_ps() - RING_PS;
        while (stretch >= RING_PS) begin
            @(posedge clk_ring);
            stretch = start - now_ps() - RING_PS;
        end
        aimed = stretch >= 0;
        if (aimed) begin
            #(DRIVE_NS) ring_stretch_ps = int'(stretch);
            @(posedge clk_ring);
        end
        ring_access(write, hop, address, data, status, value, 1'b1);
    endtask
