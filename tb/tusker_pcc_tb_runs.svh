    localparam int CTRL_ADAPT_LOOP = 3;

    int d_min = -1;
    int d_max = -1;

    // length of the reset that a scenario starts in a period
    function automatic int events_reset_length(input int period);
        for (int k = 0; k < event_count; k++) begin
            if (event_kind(k) == EVENT_RESET && event_period(k) == period) begin
                return int'(events[k][31:0]);
            end
        end
        fail($sformatf("scenario %s has no reset in period %0d", case_name, period));
        return 0;
    endfunction

    // every lane adapting, sustained; gives the power window
    task automatic run_workload();
        real cycles_per_sample;
        start_case("workload", 0, 1'b0);
        stream_periods = case_periods + 80000;
        play_until(5000);
        wait_period(5000);
        expect_lane_state(8'hFF, 8'hFF, 8'hFF, "every lane open and active");
        expect_top_status(3'b010, "workload");
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_STATUS, 32'h4, 32'hFFFF_FFFC, $sformatf("lane %0d adapting", lane));
            expect_power(lane);
        end

        play_until(10240);
        wait_period(10240);
        $display("FIGURE workload_start_ns %0.1f", $realtime);
        measure_count = 0;
        measuring = 1'b1;
        play_until(19200);
        wait_period(19200);
        measuring = 1'b0;
        $display("FIGURE workload_end_ns %0.1f", $realtime);
        cycles_per_sample = real'(measure_last - measure_first) / real'(measure_count - 1);
        $display("FIGURE cycles_per_sample %0.3f", cycles_per_sample);
        $display("FIGURE latency_cycles %0d", latency);
        broadcast_report();
        if (measure_last - measure_first != 2 * (measure_count - 1)) begin
            fail($sformatf("%0d outputs over %0d cycles, expected one every two cycles", measure_count,
                           measure_last - measure_first + 1));
        end
        play_to_end();
        check_frozen_sets();
    endtask

    // every lane gate closed, then the register map; then the loop driven
    // into its limits after a reset with every lane disabled
    task automatic run_idle();
        logic [31:0] value;
        start_case("idle", 1, 1'b0);
        play_until(512);
        wait_period(512);
        $display("FIGURE idle_start_ns %0.1f", $realtime);
        wait_period(4000);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        play_to_end();

        // register map and reset values
        reg_expect(0, TOP_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
        reg_write(0, TOP_ID, 32'h0000_0000);
        reg_expect(0, TOP_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write to it");
        reg_expect(0, TOP_LANE_CLK_EN, 0, 32'hFFFF_FFFF, "LANE_CLK_EN reset");
        reg_expect(0, TOP_LANE_ACTIVE, 32'hFF, 32'hFFFF_FFFF, "LANE_ACTIVE as written");
        expect_lane_state(0, 0, 0, "active bits without clock enables");
        reg_expect(0, TOP_DELTA, DELTA_RESET, 32'hFFFF_FFFF, "DELTA reset");
        expect_top_status(3'b010, "TOP_STATUS");
        reg_expect(0, TOP_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH reset");
        reg_write(0, TOP_SCRATCH, 32'hFFFF_FFFF);
        reg_expect(0, TOP_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
        reg_write(0, TOP_SCRATCH, 32'h5AA5_C33C);
        reg_expect(0, TOP_SCRATCH, 32'h5AA5_C33C, 32'hFFFF_FFFF, "SCRATCH");
        reg_write(0, TOP_MU, 32'hFFFF_1234);
        reg_expect(0, TOP_MU, 32'h0000_1234, 32'hFFFF_FFFF, "MU, unlisted bits read 0");
        reg_write(0, TOP_DELTA, 32'hFFAB_CDEF);
        reg_expect(0, TOP_DELTA, 32'h00AB_CDEF, 32'hFFFF_FFFF, "DELTA, unlisted bits read 0");
        ring_expect(1'b0, 0, 8'h08, 0, STATUS_UNKNOWN, "unknown top register");
        ring_expect(1'b1, 0, 8'hFF, 32'h1234_5678, STATUS_UNKNOWN, "unknown top register");
        ring_expect(1'b0, 9, TOP_ID, 0, STATUS_SENT, "hop count past the last node");
        ring_expect(1'b1, 15, TOP_SCRATCH, 32'h0, STATUS_SENT, "hop count past the last node");
        reg_expect(0, TOP_SCRATCH, 32'h5AA5_C33C, 32'hFFFF_FFFF, "SCRATCH after packets that reached no node");

        // a gated lane refuses, and a refused write leaves nothing
        for (int hop = 1; hop <= LANES; hop++) begin
            ring_expect(1'b0, hop, LANE_CTRL, 0, STATUS_REFUSED, "read of a gated lane");
            ring_expect(1'b1, hop, LANE_CTRL, CTRL_ADAPT_LOOP, STATUS_REFUSED, "write to a gated lane");
        end
        reg_write(0, TOP_LANE_CLK_EN, 32'hFFFF_FF00 | 8'hFF);
        reg_expect(0, TOP_LANE_CLK_EN, 32'hFF, 32'hFFFF_FFFF, "LANE_CLK_EN, unlisted bits read 0");
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_CTRL, 0, 32'hFFFF_FFFF, "CTRL reset, refused write left nothing");
            reg_expect(lane_hop(lane), LANE_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF, "LOOP_CFG reset");
            reg_expect(lane_hop(lane), LANE_STATUS, 0, 32'hFFFF_FFFF, "LANE_STATUS reset");
            reg_read(lane_hop(lane), LANE_DELAY, value);
            if (lane == 0) begin
                d_min = value[10:0];
            end else if (value != d_min) begin
                fail($sformatf("lane %0d DELAY 0x%08x after reset, lane 0 reads %0d", lane, value, d_min));
            end
        end
        note($sformatf("D_MIN %0d", d_min));
        reg_write(lane_hop(6), LANE_LOOP_CFG, 32'h0000_0100);
        reg_expect(lane_hop(6), LANE_LOOP_CFG, 32'h0000_0100, 32'hFFFF_FFFF, "LOOP_CFG with a hold of 0");
        ring_expect(1'b0, lane_hop(6), 8'h05, 0, STATUS_UNKNOWN, "unknown lane register");
        ring_expect(1'b0, lane_hop(6), LANE_COEF + 2 * TAPS, 0, STATUS_UNKNOWN, "lane register past the last tap");
        ring_expect(1'b1, lane_hop(6), LANE_POWER, 32'h0000_0001, STATUS_ACCEPTED, "write to a read-only register");
        read_coefficients(3);
        if (!all_zero(3)) begin
            fail("lane 3 coefficients not zero after reset");
        end

        // loop driven into both limits, from a reset with every lane disabled
        start_case("loop_limits", 0, 1'b1);
        play_to_end();
    endtask

    // echoes at D_MIN and D_MAX, then the clamp of a written delay
    task automatic run_delay_limits();
        logic [31:0] value;
        start_case("delay_min", 0, 1'b0);
        play_to_end();
        start_case("delay_max", 1, 1'b1);
        play_to_end();

        reg_write(lane_hop(1), LANE_DELAY, 32'h0000_0000);
        wait_samples(2 * BLOCK);
        reg_read(lane_hop(1), LANE_DELAY, value);
        d_min = value[10:0];
        reg_write(lane_hop(1), LANE_DELAY, 32'h0000_07FF);
        wait_samples(2 * BLOCK);
        reg_read(lane_hop(1), LANE_DELAY, value);
        d_max = value[10:0];
        note($sformatf("D_MIN %0d, D_MAX %0d", d_min, d_max));
        if (!(d_min > 0 && d_min < d_max)) begin
            fail($sformatf("delay register clamps to D_MIN %0d and D_MAX %0d", d_min, d_max));
        end
        expect_delay_write(2, d_min - 1, d_min);
        expect_delay_write(2, d_max + 1, d_max);
        expect_delay_write(2, 32'hFFFF_F800 | (d_min + 3), d_min + 3);
        expect_delay_write(2, (d_min + d_max) / 2, (d_min + d_max) / 2);
    endtask

    task automatic expect_delay_write(input int lane, input logic [31:0] written, input int expected);
        reg_write(lane_hop(lane), LANE_DELAY, written);
        wait_samples(2 * BLOCK);
        reg_expect(lane_hop(lane), LANE_DELAY, expected, 32'hFFFF_FFFF,
                   $sformatf("delay write 0x%0x, clamped", written));
    endtask

    // echo delay stepping through several samples
    task automatic run_drift();
        logic [31:0] value;
        int last_delay [LANES];
        int last_step [LANES];
        int steps [LANES];
        int reversals;
        start_case("drift", 1, 1'b0);
        play_until(3500);
        wait_period(3500);
        for (int lane = 0; lane < LANES; lane++) begin
            reg_read(lane_hop(lane), LANE_DELAY, value);
            last_delay[lane] = value[10:0];
            last_step[lane] = 0;
            steps[lane] = 0;
        end

        // every step of the loop, seen by polling the delay registers
        reversals = 0;
        while (current_period() < 19000) begin
            for (int lane = 0; lane < LANES; lane++) begin
                reg_read(lane_hop(lane), LANE_DELAY, value);
                if (value[10:0] != last_delay[lane]) begin
                    note($sformatf("lane %0d delay %0d -> %0d in period %0d", lane, last_delay[lane], value[10:0],
                                   current_period()));
                    if ((value[10:0] > last_delay[lane]) != (last_step[lane] > 0) && last_step[lane] != 0) begin
                        reversals++;
                    end
                    last_step[lane] = (value[10:0] > last_delay[lane]) ? 1 : -1;
                    last_delay[lane] = value[10:0];
                    steps[lane]++;
                end
            end
        end
        note($sformatf("%0d reversals", reversals));
        play_to_end();
    endtask

    // carrier 3 from zero power to full scale
    task automatic run_power_step();
        start_case("power_step", 0, 1'b0);
        play_until(5000);
        wait_period(5000);
        reg_expect(lane_hop(3), LANE_POWER, 0, 32'hFFFF_FFFF, "POWER of a silent carrier");
        reg_expect(lane_hop(3), LANE_STATUS, 32'h4, 32'h4, "silent carrier's lane adapting");
        play_until(8800);
        for (int check = 0; check < 3; check++) begin
            wait_period(8800 + 1100 * check);
            read_coefficients(3);
            if (any_saturated(3)) begin
                fail("lane 3 coefficient saturated after its carrier came up from zero power");
            end
        end
        expect_power(3);
        play_to_end();
    endtask

    // lanes 0, 2 and 3 off while their column partners adapt
    task automatic run_column();
        int status;
        logic [31:0] value;
        start_case("column", 0, 1'b0);
        play_until(2300);
        wait_period(2400);
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != 1) begin
                ring_expect(1'b0, lane_hop(lane), LANE_DELAY, 0, STATUS_REFUSED, "read of a gated lane");
            end
        end
        ring_expect(1'b1, lane_hop(2), LANE_CTRL, CTRL_ADAPT_LOOP, STATUS_REFUSED, "write to a gated lane");
        play_to_end();

        // the gate closes with an access right behind the write
        reg_write(0, TOP_LANE_CLK_EN, 8'hD2);
        ring_expect(1'b0, lane_hop(5), LANE_CTRL, 0, STATUS_REFUSED, "access right after its gate closed");
        wait_samples(16);
        expect_gates(8'hD2, 8'hD2, "clock enable cleared alone");
        reg_write(0, TOP_LANE_CLK_EN, 8'hF2);
        ring_access(1'b0, lane_hop(5), LANE_CTRL, read_pattern(lane_hop(5), LANE_CTRL), status, value);
        if (status == STATUS_ACCEPTED && value != CTRL_ADAPT_LOOP) begin
            fail($sformatf("lane 5 CTRL 0x%08x right after its gate opened", value));
        end else if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
            fail($sformatf("access right after the gate opened: status %0d, expected accepted or refused", status));
        end
        wait_samples(8);
        reg_expect(lane_hop(5), LANE_CTRL, CTRL_ADAPT_LOOP, 32'hFFFF_FFFF, "CTRL kept while the gate was closed");
        expect_lane_state(8'hF2, 8'hD2, 8'hD2, "lane 5 refilling");
    endtask

    // full-scale carriers, then every echo path inverted
    task automatic run_full_scale();
        start_case("full_scale", 1, 1'b0);
        play_until(6000);
        wait_period(6000);
        for (int lane = 0; lane < 4; lane++) begin
            expect_power(lane);
        end
        play_to_end();
    endtask

    // lane 2 stopped and restarted in mid-traffic
    task automatic run_reenable();
        start_case("reenable", 0, 1'b0);
        play_until(9000);
        wait_period(9000);
        expect_gates(8'hFB, 8'hFB, "lane 2 stopped");
        play_until(11500);
        wait_period(11500);
        expect_lane_state(8'hFF, 8'hFB, 8'hFB, "lane 2 gate open, history refilling");
        play_to_end();
        check_set_kept();
    endtask

    // adaptation off in mid-block while the echo turns, then on again
    task automatic run_adapt_toggle();
        int snapshot_i [TAPS + 2];
        int snapshot_q [TAPS + 2];
        start_case("adapt_toggle", 1, 1'b0);
        play_until(9300);
        wait_period(9300);
        reg_expect(lane_hop(0), LANE_STATUS, 0, 32'h4, "adaptation off");
        reg_expect(lane_hop(7), LANE_STATUS, 0, 32'h4, "adaptation off");
        read_coefficients(0);
        for (int t = 0; t < TAPS + 2; t++) begin
            snapshot_i[t] = coef_i[0][t];
            snapshot_q[t] = coef_q[0][t];
        end
        wait_period(11000);
        read_coefficients(0);
        for (int t = 0; t < TAPS + 2; t++) begin
            if (coef_i[0][t] != snapshot_i[t] || coef_q[0][t] != snapshot_q[t]) begin
                fail($sformatf("lane 0 tap %0d changed from (%0d, %0d) to (%0d, %0d) with adaptation off", t,
                               snapshot_i[t], snapshot_q[t], coef_i[0][t], coef_q[0][t]));
            end
        end
        play_to_end();
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_STATUS, 32'h4, 32'h4, "adaptation on again");
        end
    endtask

    // core reset alone in mid-traffic, a lane read in flight across it
    task automatic run_reset_core();
        int status;
        logic [31:0] value;
        start_case("reset_core", 1, 1'b0);
        play_until(6000);
        wait_period(6000);
        reg_write(0, TOP_SCRATCH, 32'h1234_5678);
        wrong_phase_request = 1'b1;
        wait_samples(8);
        expect_top_status(3'b011, "rx_phase_error set by a sample in the other phase");
        wait_period(7000);
        expect_top_status(3'b011, "rx_phase_error sticky");

        play_until(8192);
        wait_period(8185);
        fork
            ring_access(1'b0, lane_hop(3), LANE_COEF + 2, read_pattern(lane_hop(3), LANE_COEF + 2), status, value);
            play_until(8193);
        join
        if (status != STATUS_REFUSED) begin
            fail($sformatf("lane read in flight during a core reset: status %0d, expected refused", status));
        end
        play_until(11700);
        wait_period(11800);
        expect_top_status(3'b010, "rx_phase_error cleared by the core reset");
        reg_expect(0, TOP_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after the core reset");
        reg_expect(0, TOP_DELTA, DELTA_RESET, 32'hFFFF_FFFF, "DELTA after the core reset");
        play_to_end();

        // a top write across a second reset of the minimum length
        fork
            ring_access(1'b1, 0, TOP_SCRATCH, 32'hCAFE_F00D, status, value);
            begin
                repeat (5) @(posedge clk_ring);
                #((random_below(core_ps / 2 - 40) + 20) / 1000.0);
                core_assert();
                repeat (15) @(posedge clk_core);
                core_release_at(current_period() + 1);
            end
        join
        reg_read(0, TOP_SCRATCH, value);
        if (status == STATUS_ACCEPTED && value != 32'hCAFE_F00D && value != 32'h0) begin
            fail($sformatf("top write across a core reset accepted, SCRATCH reads 0x%08x", value));
        end else if (status == STATUS_REFUSED && value != 32'h0) begin
            fail($sformatf("top write across a core reset refused, SCRATCH reads 0x%08x, expected 0", value));
        end else if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
            fail($sformatf("top write across a core reset came back with status %0d", status));
        end
        reg_expect(0, TOP_LANE_CLK_EN, 0, 32'hFFFF_FFFF, "LANE_CLK_EN after core reset");
        reg_expect(0, TOP_LANE_ACTIVE, 0, 32'hFFFF_FFFF, "LANE_ACTIVE after core reset");
        expect_lane_state(0, 0, 0, "after core reset");
        reg_expect(0, TOP_MU, MU_RESET, 32'hFFFF_FFFF, "MU after core reset");
        ring_expect(1'b0, lane_hop(3), LANE_CTRL, 0, STATUS_REFUSED, "lane access after core reset");
        reset_sweep();
    endtask

    // core reset stepped across a lane write
    localparam int SWEEP_TRIALS = 120;
    localparam real SWEEP_STEP_NS = 0.65;
    localparam logic [31:0] SWEEP_VALUE = 32'h0009_1357;

    task automatic reset_sweep();
        int status;
        logic [31:0] value;
        real offset_ns;
        realtime start_ns;
        realtime last_byte_ns;
        realtime back_ns;
        realtime assert_ns;
        int cycle;
        int accepted = 0;
        int given_up = 0;
        for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
            offset_ns = trial * SWEEP_STEP_NS;
            reg_write(0, TOP_LANE_CLK_EN, 32'h01);
            fork
                begin
                    ring_access(1'b1, lane_hop(0), LANE_LOOP_CFG, SWEEP_VALUE, status, value);
                    back_ns = $realtime;
                end
                begin
                    @(posedge clk_ring);
                    start_ns = $realtime;
                    last_byte_ns = start_ns + 7 * 5.0;
                    #(offset_ns);
                    assert_ns = $realtime;
                    core_assert();
                    repeat (16) @(posedge clk_core);
                    core_release_at(current_period() + 1);
                end
            join
            cycle = ring_cycle;

            // a reset before the last byte finds the access unacknowledged,
            // and whatever the status, a write after the reset would be stale
            if (status < 0) begin
                fail($sformatf("reset sweep %0d: write never came back", trial));
            end else if (back_ns < assert_ns) begin
                fail($sformatf("reset sweep %0d: write came back before the reset", trial));
            end else if (status != STATUS_ACCEPTED && status != STATUS_REFUSED) begin
                fail($sformatf("reset sweep %0d: write came back with status %0d", trial, status));
            end else if (assert_ns < last_byte_ns && status != STATUS_REFUSED) begin
                fail($sformatf("reset sweep %0d: reset %0.2f ns before the last byte, status %0d", trial,
                               last_byte_ns - assert_ns, status));
            end
            reg_write(0, TOP_LANE_CLK_EN, 32'h01);
            reg_expect(lane_hop(0), LANE_LOOP_CFG, LOOP_CFG_RESET, 32'hFFFF_FFFF,
                       $sformatf("reset sweep %0d: LOOP_CFG after status %0d", trial, status));
            if (status == STATUS_ACCEPTED) begin
                accepted++;
            end else if (status == STATUS_REFUSED && cycle > CYCLE_REFUSED) begin
                given_up++;
            end
        end
        note($sformatf("reset sweep: %0d of %0d writes accepted, %0d given up after their request", accepted,
                       SWEEP_TRIALS, given_up));
        if (given_up == 0) begin
            fail("reset sweep: no write was given up after its request, so the allowance's fall was never timed");
        end
        reg_write(0, TOP_LANE_CLK_EN, 32'h00);
    endtask

    // tx reset alone: fifo restart, every history rewritten, registers kept
    task automatic run_reset_tx();
        start_case("reset_tx", 0, 1'b0);

        // replicas masked from shortly after the release until the
        // histories have counted 1,291 samples
        exact_first = 8192 + int'(events_reset_length(8192)) + 32;
        exact_last = 8192 + int'(events_reset_length(8192)) + 1291;
        play_until(8193);
        play_until(8209);
        expect_lane_state(8'hFF, 8'h00, 8'h00, "history refilling after the tx reset");
        reg_expect(0, TOP_LANE_CLK_EN, 8'hFF, 32'hFFFF_FFFF, "LANE_CLK_EN kept");
        reg_expect(0, TOP_LANE_ACTIVE, 8'hFF, 32'hFFFF_FFFF, "LANE_ACTIVE kept");
        reg_expect(0, TOP_MU, 32'h2000, 32'hFFFF_FFFF, "MU kept");
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_CTRL, CTRL_ADAPT_LOOP, 32'hFFFF_FFFF, "CTRL kept");
            reg_expect(lane_hop(lane), LANE_LOOP_CFG, 32'hC_0C00, 32'hFFFF_FFFF, "LOOP_CFG kept");
        end
        play_until(12000);
        wait_period(12000);
        expect_lane_state(8'hFF, 8'hFF, 8'hFF, "histories refilled after the tx reset");
        expect_top_status(3'b010, "after the tx reset");
        play_to_end();
    endtask

    // ring reset alone: the packet in flight is lost, nothing else
    task automatic run_reset_ring();
        logic [7:0] bytes [7];
        logic [31:0] value;
        int status;
        start_case("reset_ring", 1, 1'b0);
        play_until(6000);
        wait_period(6000);
        reg_write(0, TOP_SCRATCH, 32'h600D_F00D);
        play_until(8192);
        wait_period(8192);

        // the scenario's ring reset, cut into a write to lane 4
        bytes = '{8'h88, 8'(LANE_LOOP_CFG), 8'h00, 8'h0C, 8'h0C, 8'h00, 8'h00};
        ring_partial_allowed = 1'b1;
        for (int k = 0; k < 7; k++) begin
            @(posedge clk_ring);
            #(DRIVE_NS) ring_in_data = bytes[k];
            ring_in_valid = 1'b1;
            if (k == 3) begin
                #(0.5 + random_below(40) / 10.0);
                rst_ring_n = 1'b0;
            end
        end
        @(posedge clk_ring);
        #(DRIVE_NS) ring_in_valid = 1'b0;
        wait_samples(int'(events[next_event][31:0]) - 5);
        @(posedge clk_ring);
        #(DRIVE_NS) rst_ring_n = 1'b1;
        next_event++;

        // a packet from the first ring cycle after the reset is lost
        ring_access(1'b1, 0, TOP_SCRATCH, 32'h0F1E_2D3C, status, value, 1'b1);
        ring_partial_allowed = 1'b0;
        if (status >= 0) begin
            fail($sformatf("write in the first ring cycle after the reset came back with status %0d", status));
        end
        reg_expect(0, TOP_SCRATCH, 32'h600D_F00D, 32'hFFFF_FFFF, "SCRATCH after a packet lost to the ring reset");
        play_until(8300);
        expect_lane_state(8'hFF, 8'hFF, 8'hFF, "lanes running after the ring reset");
        reg_expect(0, TOP_LANE_CLK_EN, 8'hFF, 32'hFFFF_FFFF, "LANE_CLK_EN kept");
        reg_expect(0, TOP_MU, 32'h2000, 32'hFFFF_FFFF, "MU kept");
        for (int lane = 0; lane < LANES; lane++) begin
            reg_expect(lane_hop(lane), LANE_CTRL, CTRL_ADAPT_LOOP, 32'hFFFF_FFFF, "CTRL kept");
        end
        ring_first_cycle();
        ring_margin_report();
        play_to_end();
    endtask

    initial begin
        #0;
        case (test_name)
            "workload": run_workload();
            "idle": begin
                run_idle();
                run_overload_clear();
            end
            "delay_limits": begin
                run_delay_limits();
                run_refill();
            end
            "drift": begin
                run_drift();
                run_fifo_slip();
            end
            "power_step": begin
                run_power_step();
                run_fifo_overflow();
            end
            "column": run_column();
            "full_scale": begin
                run_full_scale();
                run_overload();
            end
            "reenable": run_reenable();
            "adapt_toggle": run_adapt_toggle();
            "reset_core": run_reset_core();
            "reset_tx": begin
                run_reset_tx();
                run_overload_reset();
            end
            "reset_ring": run_reset_ring();
            "overload": run_overload();
            "overload_reset": run_overload_reset();
            "overload_clear": run_overload_clear();
            "gate_phase": run_gate_phase();
            "refill": run_refill();
            "fifo_slip": run_fifo_slip();
            "fifo_overflow": run_fifo_overflow();
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase
        finish_bench();
    end
