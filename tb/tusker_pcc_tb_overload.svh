    localparam int STATUS_OVERLOAD = 8;

    function automatic void plan_clip(input int offset, input int code);
        clip_offset[clip_count] = offset;
        clip_code[clip_count] = code;
        clip_count++;
    endfunction

    // clips of each code, alone and in bursts, with every lane adapting
    task automatic run_overload();
        start_case("overload", 0, case_name != "");
        stream_periods = case_periods + 80000;
        play_to_end();
        check_overload_sets();
    endtask

    // The sets are frozen and read back, and pattern samples with a clip of
    // each code must come out as the pattern less the replicas. Two blocks
    // of adaptation follow, one with a clip of each code and one with a
    // burst, and each set must then be the update of its block without the
    // errors of the clipped samples.
    task automatic check_overload_sets();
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
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
        expect_top_status(4'b0010, "rx_overload cleared after the scenario");

        // outputs of clipped samples against the frozen sets
        clip_count = 0;
        for (int code = 0; code < 4; code++) begin
            plan_clip(5 + 7 * code, code);
        end
        clip_base = current_period() + 8;
        replica_from = clip_base;
        replica_to = clip_base + 4 * BLOCK - 1;
        wait_period(replica_to + 8);
        replica_from = -1;
        replica_to = -1;
        note($sformatf("%0d outputs checked against the frozen sets, FIFO latencies %b", replica_checked,
                       latency_match));
        if (replica_checked < 4 * BLOCK) begin
            fail($sformatf("only %0d outputs checked against the frozen sets", replica_checked));
        end
        expect_top_status(4'b1010, "rx_overload set by clipped pattern samples");
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
        expect_top_status(4'b0010, "rx_overload cleared");

        check_one_update();
        expect_top_status(4'b1010, "rx_overload set by a block with a clip of each code");
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);

        clip_count = 0;
        for (int k = 0; k < 12; k++) begin
            plan_clip(9 + k, (k * 3) % 4);
        end
        check_one_update();
        expect_top_status(4'b1010, "rx_overload set by a block with a burst of clips");
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
        expect_top_status(4'b0010, "rx_overload cleared");
        clip_count = 0;
        stream_periods = current_period() + 1;
        wait_samples(8);
    endtask

    // clips in the first period after a core reset and after a tx reset
    task automatic run_overload_reset();
        exact_first = -1;
        exact_last = -1;
        start_case("overload_reset", 1, case_name != "");

        // replicas masked while the histories refill after the tx reset
        exact_first = 16384 + int'(events_reset_length(16384)) + 32;
        exact_last = 16384 + int'(events_reset_length(16384)) + 1291;
        play_to_end();
        expect_top_status(4'b0010, "after the scenario");
    endtask

    // The write that clears rx_overload lands at the fourth clk_core edge
    // after the top level's node takes the status byte at ring edge 6
    // (interface, Ring, Timing). Returns whether a packet started at start
    // has that edge at the end of an accept cycle, clear of the crossing
    // margin, with capture the bench cycle that captures that cycle's sample.
    function automatic bit clear_edge(input longint start, output int capture);
        longint status_edge;
        longint since;
        status_edge = start + 7 * RING_PS;
        since = (status_edge - core_reference_ps) % core_ps;
        capture = int'((core_edge_after(status_edge) - core_reference_ps) / core_ps) + 3;
        return since > CROSSING_MARGIN_PS && since < core_ps - CROSSING_MARGIN_PS
               && (capture - stream_edge - 1) % 2 == 0;
    endfunction

    // a clearing write with a clipped sample shift periods from its cycle
    task automatic clear_against_clip(input int shift, input int code, input int expected, input string what);
        int capture;
        int status;
        logic [31:0] value;
        longint start;
        do begin
            @(posedge clk_ring);
            start = ring_edge_after(now_ps() - RING_PS);
        end while (!clear_edge(start, capture));
        tail_period = (capture - stream_edge - 1) / 2 + shift;
        note($sformatf("%s: write lands in the accept cycle of period %0d, clip in period %0d", what,
                       (capture - stream_edge - 1) / 2, tail_period));
        tail_i = 300;
        tail_q = -300;
        clip_value(code, tail_i, tail_q);
        ring_access(1'b1, 0, TOP_STATUS, STATUS_OVERLOAD, status, value, 1'b1);
        if (status != STATUS_ACCEPTED) begin
            fail($sformatf("%s: clearing write status %0d", what, status));
        end
        tail_period = -1;
        expect_top_status(expected, what);
    endtask

    // write one to clear, then clips in the write's cycle, in empty periods
    // and in the rejected phase
    task automatic run_overload_clear();
        start_case("overload_clear", 1, case_name != "");
        play_to_end();
        expect_top_status(4'b0010, "after the scenario");

        // a set in the cycle of a clearing write wins
        clear_against_clip(0, 0, 4'b1010, "clip in the cycle of a clearing write");
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
        clear_against_clip(-1, 1, 4'b0010, "clip one period before a clearing write");
        clear_against_clip(1, 2, 4'b1010, "clip one period after a clearing write");
        clear_against_clip(0, 3, 4'b1010, "clip in the cycle of a clearing write, flag already set");
        reg_write(0, TOP_STATUS, 32'hFFFF_FFF7);
        expect_top_status(4'b1010, "write with bit 3 at 0");
        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
        expect_top_status(4'b0010, "rx_overload cleared");

        // neither an empty period nor the rejected phase is accepted
        for (int code = 0; code < 4; code++) begin
            empty_code = code;
            wait_samples(8);
        end
        empty_code = -1;
        expect_top_status(4'b0010, "clipped values in empty periods");
        tail_period = current_period() + 4;
        tail_i = 100;
        tail_q = -100;
        wait_period(tail_period);
        rejected_code = 1;
        wait_samples(8);
        rejected_code = 2;
        wait_samples(8);
        tail_period = -1;
        expect_top_status(4'b0011, "clipped samples in the rejected phase");
    endtask
