    // waiting
    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_samples(input int samples);
        repeat (2 * samples) @(posedge clk_core);
    endtask

    // returns in the second cycle of the period, clear of the sample edge
    task automatic wait_period(input int period);
        @(negedge clk_core);
        while (current_period() < period) begin
            @(negedge clk_core);
        end
    endtask

    // resets
    function automatic void loosen_outputs();
        int entry;
        for (int back = -1; back <= LATENCY_LIMIT + 3; back++) begin
            entry = (cycle + 1 - back) % LOG;
            if (log_edge[entry] == cycle + 1 - back && log_mode[entry] != DROP) begin
                log_mode[entry] = LOOSE;
            end
        end
    endfunction

    // release on the sample edge of period first - 1: that sample arrives
    // in the first cycle after the reset ends and must be dropped, since
    // the synchronized reset still holds, and period first fixes the phase
    task automatic core_release_at(input int first);
        @(negedge clk_core);
        while (cycle + 1 < stream_edge + 2 * (first - 1)) begin
            @(negedge clk_core);
        end
        core_loose = 1'b0;
        drop_next_sample = 1'b1;
        @(posedge clk_core);
        #(DRIVE_NS) rst_core_n = 1'b1;
    endtask

    function automatic void core_assert();
        rst_core_n = 1'b0;
        core_loose = 1'b1;
        loosen_outputs();
    endfunction

    task automatic core_reset(input int periods);
        int first;
        first = current_period() + periods;
        #((random_below(core_ps / 2 - 40) + 20) / 1000.0);
        core_assert();
        core_release_at(first);
    endtask

    task automatic ring_reset(input int periods);
        #((random_below(core_ps - 40) + 20) / 1000.0);
        rst_ring_n = 1'b0;
        wait_samples(periods);
        @(posedge clk_ring);
        #(DRIVE_NS) rst_ring_n = 1'b1;
    endtask

    task automatic tx_reset(input int cycles);
        #((random_below(core_ps - 40) + 20) / 1000.0);
        rst_tx_n = 1'b0;
        repeat (cycles) @(posedge clk_tx);
        #(DRIVE_NS) rst_tx_n = 1'b1;
    endtask

    // every reset from time 0; the stream starts offset cycles after the
    // core reset ends, so both sample phases are seen across the runs
    int release_cycle = 0;

    task automatic bring_up(input int offset);
        rst_core_n = 1'b0;
        rst_tx_n = 1'b0;
        rst_ring_n = 1'b0;
        core_loose = 1'b1;
        stream_on = 1'b0;
        fork
            begin
                repeat (8) @(posedge clk_tx);
                #(DRIVE_NS) rst_tx_n = 1'b1;
            end
            begin
                repeat (4) @(posedge clk_ring);
                #(DRIVE_NS) rst_ring_n = 1'b1;

                // the ring's own reset stages drain before the first packet
                repeat (16) @(posedge clk_ring);
            end
            begin
                repeat (15) @(posedge clk_core);
                @(negedge clk_core);
                release_cycle = cycle + 1;
                @(posedge clk_core);
                #(DRIVE_NS) rst_core_n = 1'b1;
                armed = 1'b1;
                repeat (10) @(posedge clk_core);
                core_loose = 1'b0;
            end
        join
        x_checks = 1'b1;
        ring_watch = 1'b1;

        // period 0 starts on a sample edge of the chosen parity, counted
        // from the edge that released the core reset
        @(negedge clk_core);
        stream_edge = cycle + 2;
        if ((stream_edge - release_cycle) % 2 != offset) begin
            stream_edge++;
        end
        ref_period = -1;
        carrier_event = 0;
        window_clear();
        stream_on = 1'b1;
    endtask

    // a fresh start of the whole block between two scenarios
    task automatic restart_all(input int offset);
        stream_on = 1'b0;
        ring_watch = 1'b0;
        wait_core(40);
        rst_core_n = 1'b0;
        rst_tx_n = 1'b0;
        rst_ring_n = 1'b0;
        core_loose = 1'b1;
        loosen_outputs();
        wait_core(4);
        bring_up(offset);
    endtask

    // scenario events; a packet starts in its period, or when the ring is free
    int next_event = 0;

    task automatic check_lane_read(input int lane, input int address, input logic [31:0] value);
        logic [51:0] line;
        int magnitude_bound;
        int value_signed;
        line = lane_lines[lane];
        if (address == LANE_DELAY && line[48]) begin
            if (value[10:0] < line[47:36] || value[10:0] > line[35:24]) begin
                fail($sformatf("lane %0d DELAY %0d, the model allows %0d to %0d", lane, value[10:0], line[47:36],
                               line[35:24]));
            end
        end else if (address == LANE_STATUS && line[49]) begin
            if (value[1:0] != line[21:20]) begin
                fail($sformatf("lane %0d LANE_STATUS limit bits %02b, the model gives %02b", lane, value[1:0],
                               line[21:20]));
            end
        end else if ((address >= LANE_COEF && address < LANE_COEF + 2 * TAPS || address >= LANE_IM3 && address < LANE_IM3 + 4)
                     && line[50]) begin
            magnitude_bound = int'(line[19:0]);
            value_signed = $signed(value[17:0]);
            if (magnitude(value_signed) > magnitude_bound) begin
                fail($sformatf("lane %0d register 0x%02x reads %0d, the model bounds it at %0d", lane, address,
                               value_signed, magnitude_bound));
            end
        end
    endtask

    task automatic reset_event(input int domain, input int periods);
        case (domain)
            0: core_reset(periods);
            1: tx_reset(periods);
            default: ring_reset(periods);
        endcase
    endtask

    task automatic play_until(input int stop);
        logic [31:0] value;
        int kind;
        int hop;
        int address;
        logic [31:0] data;
        while (next_event < event_count && event_period(next_event) < stop) begin
            kind = event_kind(next_event);
            hop = int'(events[next_event][47:40]);
            address = int'(events[next_event][39:32]);
            data = events[next_event][31:0];
            if (kind == EVENT_WRITE || kind == EVENT_READ_VALUE || kind == EVENT_READ_LANE || kind == EVENT_RESET) begin
                wait_period(event_period(next_event));
            end
            case (kind)
                EVENT_WRITE: reg_write(hop, address, data);
                EVENT_READ_VALUE: reg_expect(hop, address, data, 32'hFFFF_FFFF, "scenario read");
                EVENT_READ_LANE: begin
                    reg_read(hop, address, value);
                    check_lane_read(lane_of_hop(hop), address, value);
                end
                EVENT_RESET: reset_event(hop, int'(data));
                default: begin
                end
            endcase
            next_event++;
        end
    endtask

    // the rest of the scenario, then every window checked
    task automatic play_to_end();
        play_until(case_periods);
        wait_period(case_periods);
        wait_core(2 * LOG);
        while (window_open >= 0 && window_open < case_periods / WINDOW) begin
            window_check(window_open);
            window_open++;
        end
        if (windows_checked == 0) begin
            fail($sformatf("scenario %s: no window was checked", case_name));
        end
    endtask

    task automatic start_case(input string name, input int offset, input bit fresh);
        load_case(name);
        next_event = 0;
        if (fresh) begin
            restart_all(offset);
        end else begin
            bring_up(offset);
        end
    endtask

    // lanes
    task automatic expect_lane_state(input int gate, input int refilled, input int active, input string what);
        reg_expect(0, TOP_LANE_STATE, {8'h00, 8'(active), 8'(refilled), 8'(gate)}, 32'hFFFF_FFFF, what);
    endtask

    // gate and effective active bits only
    task automatic expect_gates(input int gate, input int active, input string what);
        reg_expect(0, TOP_LANE_STATE, {8'h00, 8'(active), 8'h00, 8'(gate)}, 32'h00FF_00FF, what);
    endtask

    task automatic expect_top_status(input int expected, input string what);
        reg_expect(0, TOP_STATUS, expected, 32'h0000_0007, what);
    endtask

    int coef_i [LANES][TAPS + 2];
    int coef_q [LANES][TAPS + 2];

    function automatic int coefficient(input logic [31:0] value, input string what);
        if (value[31:17] != {15{value[17]}}) begin
            fail($sformatf("%s reads 0x%08x, not a sign-extended 18-bit value", what, value));
        end
        return $signed(value[17:0]);
    endfunction

    task automatic read_coefficients(input int lane);
        logic [31:0] value;
        for (int t = 0; t < TAPS + 2; t++) begin
            reg_read(lane_hop(lane), (t < TAPS) ? LANE_COEF + 2 * t : LANE_IM3 + 2 * (t - TAPS), value);
            coef_i[lane][t] = coefficient(value, $sformatf("lane %0d tap %0d real", lane, t));
            reg_read(lane_hop(lane), (t < TAPS) ? LANE_COEF + 2 * t + 1 : LANE_IM3 + 2 * (t - TAPS) + 1, value);
            coef_q[lane][t] = coefficient(value, $sformatf("lane %0d tap %0d imaginary", lane, t));
        end
    endtask

    function automatic bit any_saturated(input int lane);
        for (int t = 0; t < TAPS + 2; t++) begin
            if (coef_i[lane][t] == 131071 || coef_i[lane][t] == -131072
                || coef_q[lane][t] == 131071 || coef_q[lane][t] == -131072) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit all_zero(input int lane);
        for (int t = 0; t < TAPS + 2; t++) begin
            if (coef_i[lane][t] != 0 || coef_q[lane][t] != 0) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // block power of a carrier from the bench's own copy of its samples
    function automatic longint mean_power(input int lane, input int last, input int count);
        longint sum;
        int index;
        sum = 0;
        for (int back = 0; back < count; back++) begin
            index = (last - back) % DEPTH;
            sum += longint'(history_i[lane][index]) * history_i[lane][index]
                   + longint'(history_q[lane][index]) * history_q[lane][index];
        end
        return sum / count;
    endfunction

    task automatic expect_power(input int lane);
        logic [31:0] value;
        longint expected;
        reg_read(lane_hop(lane), LANE_POWER, value);
        expected = mean_power(lane, ref_period, 1024);
        if (value[31:24] != 0 || value < expected / 2 || value > expected * 3 / 2) begin
            fail($sformatf("lane %0d POWER %0d, the carrier's mean block power is %0d", lane, value, expected));
        end
    endtask

    function automatic void finish_bench();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    endfunction
