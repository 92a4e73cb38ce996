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
        if (ring_waiting && ring_reset_ps < 0) begin
            ring_reset_ps = now_ps();
        end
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

    // a fresh start of the whole block between two scenarios, with clk_tx
    // moved to another phase while every domain is in reset
    task automatic restart_all(input int offset, input int phase_ps = -1);
        stream_on = 1'b0;
        ring_watch = 1'b0;
        wait_core(40);
        rst_core_n = 1'b0;
        rst_tx_n = 1'b0;
        rst_ring_n = 1'b0;
        core_loose = 1'b1;
        loosen_outputs();
        if (phase_ps >= 0) begin
            @(negedge clk_tx);
            tx_shift_ps = ((phase_ps - tx_phase_ps) % (2 * core_ps) + 2 * core_ps) % (2 * core_ps);
            tx_phase_ps = phase_ps;
            wait (tx_shift_ps == 0);
        end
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
        reg_expect(0, TOP_STATUS, expected, 32'h0000_000F, what);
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

    // exact replica and block power of frozen sets; the FIFO latency is F
    // or F + 1 for a whole run, so both are tried and must stay consistent
    localparam int FIFO_LATENCY = 5;

    int lane_delay [LANES];
    logic [1:0] latency_match = 2'b11;
    int replica_checked = 0;

    function automatic void reference_sample(input int lane, input int index, output int x_i, output int x_q);
        if (index < 0) begin
            x_i = 0;
            x_q = 0;
        end else begin
            x_i = history_i[lane][index % DEPTH];
            x_q = history_q[lane][index % DEPTH];
        end
    endfunction

    // the two sets and delays that a stepping lane alternates between
    int state_i [2][LANES][TAPS + 2];
    int state_q [2][LANES][TAPS + 2];
    int state_delay [2][LANES];
    int replica_state = -1;
    bit stepping = 1'b0;
    logic [1:0] step_phase = 2'b11;
    int stepping_checked = 0;

    function automatic int set_i(input int lane, input int t);
        return (replica_state < 0) ? coef_i[lane][t] : state_i[replica_state][lane][t];
    endfunction

    function automatic int set_q(input int lane, input int t);
        return (replica_state < 0) ? coef_q[lane][t] : state_q[replica_state][lane][t];
    endfunction

    function automatic int set_delay(input int lane);
        return (replica_state < 0) ? lane_delay[lane] : state_delay[replica_state][lane];
    endfunction

    function automatic void lane_replica(input int lane, input int n, input int fifo, output int y_i, output int y_q);
        longint acc_i;
        longint acc_q;
        int x_i;
        int x_q;
        int p;
        int u_i;
        int u_q;
        int first;
        acc_i = 0;
        acc_q = 0;
        first = n - set_delay(lane) - fifo;
        for (int t = 0; t < TAPS; t++) begin
            reference_sample(lane, first - t, x_i, x_q);
            acc_i += longint'(set_i(lane, t)) * x_i - longint'(set_q(lane, t)) * x_q;
            acc_q += longint'(set_i(lane, t)) * x_q + longint'(set_q(lane, t)) * x_i;
        end
        for (int m = 0; m < 2; m++) begin
            reference_sample(lane, first - 1 - m, x_i, x_q);
            p = (x_i * x_i + x_q * x_q) >> 11;
            u_i = sat((longint'(x_i) * p) >>> 11, 12);
            u_q = sat((longint'(x_q) * p) >>> 11, 12);
            acc_i += longint'(set_i(lane, TAPS + m)) * u_i - longint'(set_q(lane, TAPS + m)) * u_q;
            acc_q += longint'(set_i(lane, TAPS + m)) * u_q + longint'(set_q(lane, TAPS + m)) * u_i;
        end
        y_i = sat(acc_i >>> 12, 18);
        y_q = sat(acc_q >>> 12, 18);
    endfunction

    // The lanes, through a variable bound that keeps the loops over them,
    // and the arithmetic called inside, from being unrolled. Each unrolled
    // copy would add to the bench's build.
    int lane_count = LANES;

    // receive path of a pattern sample, before its saturation
    function automatic void receive_full(input int n, input int fifo, output int full_i, output int full_q);
        int sum_i;
        int sum_q;
        int y_i;
        int y_q;
        int v_i;
        int v_q;
        sum_i = 0;
        sum_q = 0;
        for (int lane = 0; lane < lane_count; lane++) begin
            lane_replica(lane, n, fifo, y_i, y_q);
            sum_i += y_i;
            sum_q += y_q;
        end
        pattern_sample(n, v_i, v_q);
        full_i = ((v_i <<< 4) - sum_i + 8) >>> 4;
        full_q = ((v_q <<< 4) - sum_q + 8) >>> 4;
    endfunction

    // cancelled output of a pattern sample
    function automatic void check_replica(input int n, input int out_i, input int out_q);
        int full_i;
        int full_q;
        int expected_i [2];
        int expected_q [2];
        logic [1:0] previous;
        previous = latency_match;
        for (int f = 0; f < 2; f++) begin
            receive_full(n, FIFO_LATENCY + f, full_i, full_q);
            expected_i[f] = sat(full_i, 12);
            expected_q[f] = sat(full_q, 12);
            if (out_i != expected_i[f] || out_q != expected_q[f]) begin
                latency_match[f] = 1'b0;
            end
        end
        replica_checked++;
        if (previous != 0 && latency_match == 0) begin
            fail($sformatf("period %0d: cancel (%0d, %0d), the frozen sets give (%0d, %0d) at FIFO latency F and (%0d, %0d) at F + 1",
                           n, out_i, out_q, expected_i[0], expected_q[0], expected_i[1], expected_q[1]));
        end
    endfunction

    // cancelled output while the loop steps at every boundary; which of
    // the two states a block has is fixed by the first step, so both
    // phases are tried and one must hold throughout
    function automatic void check_stepping(input int n, input int out_i, input int out_q);
        int fifo;
        int full_i;
        int full_q;
        int expected_i [2];
        int expected_q [2];
        logic [1:0] previous;
        fifo = FIFO_LATENCY + (latency_match[0] ? 0 : 1);
        previous = step_phase;
        for (int phase = 0; phase < 2; phase++) begin
            replica_state = (n / BLOCK + phase) % 2;
            receive_full(n, fifo, full_i, full_q);
            replica_state = -1;
            expected_i[phase] = sat(full_i, 12);
            expected_q[phase] = sat(full_q, 12);
            if (out_i != expected_i[phase] || out_q != expected_q[phase]) begin
                step_phase[phase] = 1'b0;
            end
        end
        stepping_checked++;
        if (previous != 0 && step_phase == 0) begin
            fail($sformatf("period %0d: cancel (%0d, %0d) while the loop steps, the two states give (%0d, %0d) and (%0d, %0d)",
                           n, out_i, out_q, expected_i[0], expected_q[0], expected_i[1], expected_q[1]));
        end
    endfunction

    function automatic longint block_power(input int lane, input int first);
        longint sum;
        int x_i;
        int x_q;
        sum = 0;
        for (int k = 0; k < BLOCK; k++) begin
            reference_sample(lane, first + k, x_i, x_q);
            sum += longint'(x_i) * x_i + longint'(x_q) * x_q;
        end
        return sum >>> 5;
    endfunction

    // POWER of a block that ended during the read, or shortly before it
    task automatic expect_block_power(input int lane);
        logic [31:0] value;
        logic [1:0] match;
        int first_period;
        int last_period;
        first_period = current_period();
        reg_read(lane_hop(lane), LANE_POWER, value);
        last_period = current_period();
        match = 2'b00;
        for (int block = (first_period - 6 * BLOCK) / BLOCK; block <= last_period / BLOCK; block++) begin
            for (int f = 0; f < 2; f++) begin
                if (longint'(value) == block_power(lane, BLOCK * block - lane_delay[lane] - FIFO_LATENCY - f)) begin
                    match[f] = 1'b1;
                end
            end
        end
        if ((match & latency_match) == 0) begin
            fail($sformatf("lane %0d POWER %0d is the power of no recent block at DELAY %0d (FIFO latencies %b)", lane,
                           value, lane_delay[lane], latency_match));
        end
        latency_match = latency_match & match;
    endtask

    // The reference stream runs on past the scenario with no receive
    // sample, so nothing adapts, while adaptation and the loop are turned
    // off and every set is read back. Receive samples of a fixed pattern
    // then follow, and each output must equal the pattern less the replicas
    // of the frozen sets.
    task automatic check_frozen_sets();
        logic [31:0] value;
        for (int lane = 0; lane < LANES; lane++) begin
            reg_write(lane_hop(lane), LANE_CTRL, 0);
        end
        wait_samples(4 * BLOCK);
        for (int lane = 0; lane < LANES; lane++) begin
            reg_read(lane_hop(lane), LANE_DELAY, value);
            lane_delay[lane] = value[10:0];
            read_coefficients(lane);
        end
        replica_from = current_period() + 4;
        for (int lane = 0; lane < LANES; lane++) begin
            expect_block_power(lane);
        end
        replica_from = -1;
        wait_samples(8);
        note($sformatf("%0d outputs checked against the frozen sets, FIFO latencies %b", replica_checked,
                       latency_match));
        if (replica_checked < 256) begin
            fail($sformatf("only %0d outputs checked against the frozen sets", replica_checked));
        end

        check_one_update();

        // a DELAY write two samples away clears the set and moves the window
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane] = lane_delay[lane] + ((lane_delay[lane] > 640) ? -2 : 2);
            reg_write(lane_hop(lane), LANE_DELAY, lane_delay[lane]);
        end
        wait_samples(3 * BLOCK);
        for (int lane = 0; lane < LANES; lane++) begin
            expect_block_power(lane);
            reg_read(lane_hop(lane), LANE_COEF + 2, value);
            coef_i[lane][1] = coefficient(value, $sformatf("lane %0d tap 1 real", lane));
            reg_read(lane_hop(lane), LANE_COEF + 3, value);
            coef_q[lane][1] = coefficient(value, $sformatf("lane %0d tap 1 imaginary", lane));
            if (coef_i[lane][1] != 0 || coef_q[lane][1] != 0) begin
                fail($sformatf("lane %0d tap 1 reads (%0d, %0d) after a DELAY write, expected a cleared set", lane,
                               coef_i[lane][1], coef_q[lane][1]));
            end
        end

        // a set grown from zero by one block of the pattern, then stepped
        check_one_update();
        check_stepping_loop();
        check_discard();
        stream_periods = current_period() + 1;
        wait_samples(8);
    endtask

    // tap after the update of one block
    function automatic int updated(input int c, input longint step, input longint gradient);
        return sat(longint'(c) + ((step * gradient) >>> 21), 18);
    endfunction

    // The sets after the update of one block of pattern samples, from the
    // sets in coef_i and coef_q, for the lanes in adapting. A lane outside
    // it keeps its set.
    int update_i [LANES][TAPS + 2];
    int update_q [LANES][TAPS + 2];

    function automatic void block_update(input int block, input int fifo, input longint mu, input longint delta,
                                         input logic [LANES-1:0] adapting);
        longint power;
        longint step;
        longint gradient_i [LANES][TAPS + 2];
        longint gradient_q [LANES][TAPS + 2];
        int first;
        int full_i;
        int full_q;
        int e_i;
        int e_q;
        int x_i;
        int x_q;
        int p;
        int v_i;
        int v_q;
        for (int lane = 0; lane < lane_count; lane++) begin
            for (int t = 0; t < TAPS + 2; t++) begin
                gradient_i[lane][t] = 0;
                gradient_q[lane][t] = 0;
            end
        end
        for (int n = BLOCK * block; n < BLOCK * block + BLOCK; n++) begin
            receive_full(n, fifo, full_i, full_q);
            e_i = sat(full_i, 14);
            e_q = sat(full_q, 14);

            // an overloaded sample's error counts as an empty sample's
            pattern_sample(n, v_i, v_q);
            if (overloaded(v_i, v_q)) begin
                e_i = 0;
                e_q = 0;
            end
            for (int lane = 0; lane < lane_count; lane++) begin
                first = n - lane_delay[lane] - fifo;
                for (int t = 0; t < TAPS + 2; t++) begin
                    reference_sample(lane, (t < TAPS) ? first - t : first - 1 - (t - TAPS), x_i, x_q);
                    if (t >= TAPS) begin
                        p = (x_i * x_i + x_q * x_q) >> 11;
                        x_i = sat((longint'(x_i) * p) >>> 11, 12);
                        x_q = sat((longint'(x_q) * p) >>> 11, 12);
                    end
                    gradient_i[lane][t] += longint'(e_i) * x_i + longint'(e_q) * x_q;
                    gradient_q[lane][t] += longint'(e_q) * x_i - longint'(e_i) * x_q;
                end
            end
        end
        for (int lane = 0; lane < lane_count; lane++) begin
            power = block_power(lane, BLOCK * block - lane_delay[lane] - fifo);
            step = (power + delta == 0) ? 65535 : (mu << 16) / (power + delta);
            if (step > 65535) begin
                step = 65535;
            end
            for (int t = 0; t < TAPS + 2; t++) begin
                update_i[lane][t] = adapting[lane] ? updated(coef_i[lane][t], step, gradient_i[lane][t]) : coef_i[lane][t];
                update_q[lane][t] = adapting[lane] ? updated(coef_q[lane][t], step, gradient_q[lane][t]) : coef_q[lane][t];
            end
        end
    endfunction

    // Adaptation is turned on while no receive sample is valid, so every
    // gradient is zero, and then exactly one block of pattern samples is
    // given. The set after its update must be the one the specification
    // computes from the set before, the block's errors and its power.
    task automatic check_one_update();
        logic [31:0] value;
        longint mu;
        longint delta;
        int fifo;
        int block;
        fifo = FIFO_LATENCY + (latency_match[0] ? 0 : 1);
        reg_read(0, TOP_MU, value);
        mu = value[15:0];
        reg_read(0, TOP_DELTA, value);
        delta = value[23:0];
        for (int lane = 0; lane < LANES; lane++) begin
            reg_write(lane_hop(lane), LANE_CTRL, 1);
            read_coefficients(lane);
        end
        block = current_period() / BLOCK + 2;
        clip_base = BLOCK * block;
        replica_from = BLOCK * block;
        replica_to = BLOCK * block + BLOCK - 1;
        wait_period(BLOCK * block + 6 * BLOCK);
        replica_from = -1;
        replica_to = -1;
        block_update(block, fifo, mu, delta, '1);

        for (int lane = 0; lane < LANES; lane++) begin
            read_coefficients(lane);
            for (int t = 0; t < TAPS + 2; t++) begin
                if (coef_i[lane][t] != update_i[lane][t] || coef_q[lane][t] != update_q[lane][t]) begin
                    fail($sformatf("lane %0d tap %0d (%0d, %0d) after one block of adaptation, expected (%0d, %0d)",
                                   lane, t, coef_i[lane][t], coef_q[lane][t], update_i[lane][t],
                                   update_q[lane][t]));
                end
            end
        end
    endtask

    // one boundary of the loop on the set of state 0 into state 1, with a
    // threshold of 0 and a hold of 1
    task automatic loop_boundary(input int lane);
        int early;
        int late;
        int vote;
        early = magnitude(state_i[0][lane][0]) + magnitude(state_q[0][lane][0]);
        late = magnitude(state_i[0][lane][TAPS - 1]) + magnitude(state_q[0][lane][TAPS - 1]);
        vote = (late > early) ? 1 : ((early > late) ? -1 : 0);
        state_delay[1][lane] = state_delay[0][lane] + vote;
        for (int t = 0; t < TAPS; t++) begin
            if (vote == 0 || (vote > 0 && t + 1 < TAPS) || (vote < 0 && t > 0)) begin
                state_i[1][lane][t] = state_i[0][lane][t + vote];
                state_q[1][lane][t] = state_q[0][lane][t + vote];
            end else begin
                state_i[1][lane][t] = 0;
                state_q[1][lane][t] = 0;
            end
        end
        for (int m = 0; m < 2; m++) begin
            if (vote == 0 || (vote > 0 && m == 0) || (vote < 0 && m == 1)) begin
                state_i[1][lane][TAPS + m] = state_i[0][lane][TAPS + m + vote];
                state_q[1][lane][TAPS + m] = state_q[0][lane][TAPS + m + vote];
            end else begin
                state_i[1][lane][TAPS + m] = 0;
                state_q[1][lane][TAPS + m] = 0;
            end
        end
    endtask

    // The loop is turned on with adaptation off, a threshold of 0 and a
    // hold of 1, so it steps at every boundary. The first step zeroes an
    // edge tap and the set then swings between two states, whose replicas
    // every output must follow.
    task automatic check_stepping_loop();
        for (int lane = 0; lane < LANES; lane++) begin
            reg_write(lane_hop(lane), LANE_LOOP_CFG, 32'h0001_0000);
            reg_write(lane_hop(lane), LANE_CTRL, 2);
            state_delay[0][lane] = lane_delay[lane];
            for (int t = 0; t < TAPS + 2; t++) begin
                state_i[0][lane][t] = coef_i[lane][t];
                state_q[0][lane][t] = coef_q[lane][t];
            end
            for (int k = 0; k < 6; k++) begin
                loop_boundary(lane);
                state_delay[0][lane] = state_delay[1][lane];
                for (int t = 0; t < TAPS + 2; t++) begin
                    state_i[0][lane][t] = state_i[1][lane][t];
                    state_q[0][lane][t] = state_q[1][lane][t];
                end
            end
            loop_boundary(lane);
        end
        wait_samples(8 * BLOCK);
        stepping = 1'b1;
        replica_from = current_period() + 4;
        replica_to = replica_from + 16 * BLOCK - 1;
        wait_period(replica_to + 8);
        stepping = 1'b0;
        replica_from = -1;
        replica_to = -1;
        note($sformatf("%0d outputs checked while the loop steps, phases %b", stepping_checked, step_phase));
        if (stepping_checked < 16 * BLOCK) begin
            fail($sformatf("only %0d outputs checked while the loop steps", stepping_checked));
        end
        for (int lane = 0; lane < LANES; lane++) begin
            expect_stepping_power(lane);
        end
    endtask

    // POWER of a recent block at the delay of that block's state
    task automatic expect_stepping_power(input int lane);
        logic [31:0] value;
        bit match;
        int fifo;
        int first_period;
        int last_period;
        int delay;
        fifo = FIFO_LATENCY + (latency_match[0] ? 0 : 1);
        first_period = current_period();
        reg_read(lane_hop(lane), LANE_POWER, value);
        last_period = current_period();
        match = 1'b0;
        for (int block = (first_period - 6 * BLOCK) / BLOCK; block <= last_period / BLOCK; block++) begin
            for (int phase = 0; phase < 2; phase++) begin
                delay = state_delay[(block + phase) % 2][lane];
                if (step_phase[phase] && longint'(value) == block_power(lane, BLOCK * block - delay - fifo)) begin
                    match = 1'b1;
                end
            end
        end
        if (!match) begin
            fail($sformatf("lane %0d POWER %0d is the power of no recent block while the loop steps", lane, value));
        end
    endtask

    // An inactive lane keeps its set, because a set is cleared only when a
    // lane becomes active or by a DELAY write.
    task automatic check_set_kept();
        logic [31:0] value;
        int now_i;
        int now_q;
        for (int lane = 0; lane < LANES; lane++) begin
            reg_write(lane_hop(lane), LANE_CTRL, 0);
        end
        wait_samples(4 * BLOCK);
        for (int lane = 0; lane < LANES; lane++) begin
            reg_read(lane_hop(lane), LANE_COEF + 2, value);
            coef_i[lane][1] = coefficient(value, $sformatf("lane %0d tap 1 real", lane));
            reg_read(lane_hop(lane), LANE_COEF + 3, value);
            coef_q[lane][1] = coefficient(value, $sformatf("lane %0d tap 1 imaginary", lane));
            if (coef_i[lane][1] == 0 && coef_q[lane][1] == 0) begin
                fail($sformatf("lane %0d tap 1 is zero after the lane cancelled its echo", lane));
            end
        end
        reg_write(0, TOP_LANE_ACTIVE, 0);
        wait_samples(4 * BLOCK);
        for (int lane = 0; lane < LANES; lane++) begin
            reg_read(lane_hop(lane), LANE_COEF + 2, value);
            now_i = coefficient(value, $sformatf("lane %0d tap 1 real", lane));
            reg_read(lane_hop(lane), LANE_COEF + 3, value);
            now_q = coefficient(value, $sformatf("lane %0d tap 1 imaginary", lane));
            if (now_i != coef_i[lane][1] || now_q != coef_q[lane][1]) begin
                fail($sformatf("lane %0d tap 1 changed from (%0d, %0d) to (%0d, %0d) after LANE_ACTIVE was cleared",
                               lane, coef_i[lane][1], coef_q[lane][1], now_i, now_q));
            end
        end
    endtask

    // error broadcast, worst over the lanes, from the probes
    function automatic void broadcast_report();
        if (tusker_pcc_tb_probes::formed_probes != 1 || tusker_pcc_tb_probes::engine_probes != LANES) begin
            note($sformatf("error broadcast not measured, %0d of 1 error and %0d of %0d engine probes bound",
                           tusker_pcc_tb_probes::formed_probes, tusker_pcc_tb_probes::engine_probes, LANES));
            return;
        end
        for (int lane = 0; lane < LANES; lane++) begin
            note($sformatf("error broadcast to lane %0d: %0d errors, worst %0d cycles, %0d values matched no error",
                           lane, tusker_pcc_tb_probes::broadcast_seen[lane], tusker_pcc_tb_probes::broadcast_worst[lane],
                           tusker_pcc_tb_probes::broadcast_unmatched[lane]));
            if (tusker_pcc_tb_probes::broadcast_seen[lane] == 0) begin
                fail($sformatf("no formed error was seen at lane %0d's update engine", lane));
            end
        end
        $display("FIGURE error_broadcast_cycles %0d", tusker_pcc_tb_probes::broadcast_figure());
    endfunction

    function automatic void finish_bench();
        failures += tusker_pcc_tb_probes::failures;
        note($sformatf("%0d packets timed exactly, %0d of them with a crossing inside the margin", ring_timed,
                       ring_ambiguous));
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failures", test_name, failures);
        end
        $finish;
    endfunction
