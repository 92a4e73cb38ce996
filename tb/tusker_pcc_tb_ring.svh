    // ring host
    localparam int RING_TIMEOUT = 100;

    logic [7:0] ring_return [7];
    int ring_return_count = 0;
    int ring_packets_back = 0;
    bit ring_waiting = 1'b0;
    bit ring_partial_allowed = 1'b0;
    bit ring_watch = 1'b0;
    longint ring_start_ps;
    longint ring_back_ps;

    int ring_hop;
    int ring_address;

    // time at which rst_core_n fell while the packet was in flight, or -1
    longint ring_reset_ps = -1;
    int ring_timed = 0;
    int ring_ambiguous = 0;
    int ring_cycle = -1;

    always @(posedge clk_ring) begin
        if (ring_reference_ps < 0) begin
            ring_reference_ps = now_ps();
        end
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
                ring_back_ps = now_ps();
                if (ring_waiting) begin
                    check_ring_timing(ring_hop, ring_address, ring_return[6]);
                end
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

    // exact ring timing, from the bench's own clock edges
    localparam longint RING_PS = 5000;
    localparam longint CROSSING_MARGIN_PS = 5;
    localparam int CYCLE_NO_NODE = 24;
    localparam int CYCLE_REFUSED = 31;

    // every choice of the five crossings' edges; a variable bound keeps
    // the loop over them from being unrolled
    int crossing_choices = 32;

    // edges seen early in the run, from which every later edge follows
    longint core_reference_ps = -1;
    longint ring_reference_ps = -1;

    // the time passes through a variable, because a simulator may take
    // $realtime as a whole number of units inside an expression
    function automatic longint now_ps();
        realtime moment;
        moment = $realtime;
        return longint'(moment * 1000.0);
    endfunction

    function automatic longint core_edge_after(input longint t);
        return core_reference_ps + ((t - core_reference_ps) / core_ps + 1) * core_ps;
    endfunction

    function automatic longint ring_edge_after(input longint t);
        return ring_reference_ps + ((t - ring_reference_ps) / RING_PS + 1) * RING_PS;
    endfunction

    // a change within the margin of the other clock's edge may be taken by
    // that edge or the next, so each crossing is tried both ways
    function automatic longint moved(input longint t, input bit late);
        return late ? t + CROSSING_MARGIN_PS : t - CROSSING_MARGIN_PS;
    endfunction

    // Cycle in which the last byte of a packet handled by node hop is at
    // ring_out, counting byte 0 at ring_in as cycle 0, and whether the
    // access was made. reset is the time at which rst_core_n fell, or -1.
    function automatic int handled_cycle(input int hop, input longint start, input longint reset, input bit [4:0] late,
                                         output bit made);
        longint status_edge;
        longint fall;
        longint ack;
        longint ack_taken;
        longint allow_taken;
        longint decision;
        status_edge = start + longint'(7 + 2 * hop) * RING_PS;
        ack = core_edge_after(moved(status_edge, late[0])) + longint'((hop == 0) ? 3 : 5) * core_ps;
        ack_taken = ring_edge_after(moved(ack, late[1]));
        decision = ack_taken + 2 * RING_PS;
        made = 1'b1;
        if (reset >= 0) begin
            // the allowance falls and the acknowledge clears where the
            // node's own core logic takes the reset
            fall = core_edge_after(moved(reset, late[4])) + longint'((hop == 0) ? 0 : 2) * core_ps;
            allow_taken = ring_edge_after(moved(fall, late[2]));
            if (allow_taken + RING_PS < status_edge) begin
                decision = status_edge;
                made = 1'b0;
            end else if (ack >= fall || ack_taken > moved(fall, late[3])) begin
                decision = allow_taken + 3 * RING_PS;
                made = 1'b0;
            end
        end
        return int'((decision - start) / RING_PS) - 1 + 25 - 2 * hop;
    endfunction

    // the returned packet against the timing rules
    function automatic void check_ring_timing(input int hop, input int address, input int status);
        int cycle;
        int expected;
        bit made;
        bit match;
        bit ambiguous;
        int first_cycle;
        bit first_made;
        cycle = int'((ring_back_ps - ring_start_ps) / RING_PS) - 1;
        ring_cycle = cycle;
        if (status == STATUS_SENT) begin
            if (cycle != CYCLE_NO_NODE) begin
                fail($sformatf("packet hop %0d address 0x%02x reached no node and came back in cycle %0d, expected %0d",
                               hop, address, cycle, CYCLE_NO_NODE));
            end
            ring_timed++;
            return;
        end
        if (hop > 8) begin
            return;
        end

        // the top level's allowance returns after a core reset, which the
        // rules below leave out
        if (ring_reset_ps >= 0 && hop == 0) begin
            return;
        end
        if (ring_reset_ps < 0 && status == STATUS_REFUSED) begin
            if (cycle != CYCLE_REFUSED) begin
                fail($sformatf("packet hop %0d address 0x%02x refused in cycle %0d, expected %0d", hop, address, cycle,
                               CYCLE_REFUSED));
            end
            ring_timed++;
            return;
        end
        match = 1'b0;
        ambiguous = 1'b0;
        first_cycle = -1;
        first_made = 1'b0;
        for (int late = 0; late < crossing_choices; late++) begin
            expected = handled_cycle(hop, ring_start_ps, ring_reset_ps, 5'(late), made);
            if (expected == cycle && made == (status != STATUS_REFUSED)) begin
                match = 1'b1;
            end
            if (late == 0) begin
                first_cycle = expected;
                first_made = made;
            end else if (expected != first_cycle || made != first_made) begin
                ambiguous = 1'b1;
            end
        end
        ring_timed++;
        if (ambiguous) begin
            ring_ambiguous++;
        end
        if (!match) begin
            fail($sformatf("packet hop %0d address 0x%02x from %0d ps came back with status 0x%02x in cycle %0d, the timing rules give %s in cycle %0d%s",
                           hop, address, ring_start_ps, status, cycle, first_made ? "an access" : "a refusal",
                           first_cycle, (ring_reset_ps >= 0) ? " across the core reset" : ""));
        end
    endfunction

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
        ring_hop = hop;
        ring_address = address;
        ring_reset_ps = -1;
        ring_waiting = 1'b1;
        for (int k = 0; k < 7; k++) begin
            if (k > 0 || !start_now) begin
                @(posedge clk_ring);
            end
            if (k == 0) begin
                ring_start_ps = ring_edge_after(now_ps() - RING_PS);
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
