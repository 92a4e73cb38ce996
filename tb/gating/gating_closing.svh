    // Closes aimed at the lanes' block powers, and a clock enable set again
    // before its gate has closed (Tusker-PCC design review, Review of
    // release 1.2). Each check runs beside the case's events.
    localparam int FROZEN_LANE = 5;
    localparam int REENABLE_LANE = 2;

    // period of the n-th write of LANE_CLK_EN, of either write kind, or -1
    function automatic int enable_write(input int n);
        int seen;
        seen = 0;
        for (int k = 0; k < event_count; k++) begin
            if ((event_kind(k) == EVENT_WRITE || event_kind(k) == EVENT_WRITE_LATE)
                && events[k][47:40] == 0 && events[k][39:32] == TOP_LANE_CLK_EN) begin
                if (seen == n) begin
                    return event_period(k);
                end
                seen++;
            end
        end
        return -1;
    endfunction

    // the edge after which the next access of the top level's node completes
    task automatic next_access(output int edge_number);
        int count;
        count = gating_probes::access_count[0];
        while (gating_probes::access_count[0] == count) begin
            @(negedge clk_core);
        end
        edge_number = gating_probes::access_edge[0];
    endtask

    function automatic int gate_of(input int kind, input int index);
        for (int g = 0; g < gating_probes::gates; g++) begin
            if (gating_probes::gate_kind[g] == kind && gating_probes::gate_index[g] == index) begin
                return g;
            end
        end
        return -1;
    endfunction

    // every lane closed by one write, with the eight block powers taken at
    // the edge at which the gate enables fall
    task automatic queue_check();
        int period;
        int access;
        int fall;
        int depth;
        int step;
        int steps [LANES];
        int delivered [LANES];
        wait (event_count > 0);
        period = enable_write(1);
        wait_period(period);
        next_access(access);
        steps = gating_probes::step_count;
        delivered = gating_probes::broadcast_count;
        while (gating_probes::open_fall[0] <= access) begin
            @(negedge clk_core);
        end
        fall = gating_probes::open_fall[0];
        for (int lane = 1; lane < LANES; lane++) begin
            if (gating_probes::open_fall[lane] != fall) begin
                fail($sformatf("lane %0d's gate_open fell at edge %0d, lane 0's at edge %0d", lane,
                               gating_probes::open_fall[lane], fall));
            end
        end
        wait_core(4);
        depth = gating_probes::queue_depth[fall % 256];
        note($sformatf("every lane closed at edge %0d, %0d after the access, with %0d block powers taken at that edge",
                       fall, fall - access, depth));
        if (depth != LANES) begin
            fail($sformatf("%0d block powers at the step normalizer at edge %0d, where the last gate enable fell; the case aims at %0d",
                           depth, fall, LANES));
        end

        wait_period(period + 256);
        for (int lane = 0; lane < LANES; lane++) begin
            if (gating_probes::step_count[lane] - steps[lane] != 1) begin
                fail($sformatf("lane %0d: %0d steps out of the normalizer after the close, expected 1", lane,
                               gating_probes::step_count[lane] - steps[lane]));
            end
            if (gating_probes::broadcast_count[lane] != delivered[lane]) begin
                fail($sformatf("lane %0d: %0d steps sent to the closed lane", lane,
                               gating_probes::broadcast_count[lane] - delivered[lane]));
            end
        end
        step = gate_of(gating_probes::STEP, 0);
        if (step < 0 || gating_probes::step_busy >= gating_probes::gate_high[step]) begin
            fail($sformatf("the step normalizer's clock stopped after edge %0d with a valid bit at 1 after edge %0d",
                           (step < 0) ? -1 : gating_probes::gate_high[step], gating_probes::step_busy));
        end
        check_closed("every lane closed with its block power queued");
    endtask

    // the last open lane closed with its power_valid at 1, then reopened
    task automatic frozen_check();
        int close;
        int reopen;
        int access;
        int rise;
        int powers;
        int delivered;
        wait (event_count > 0);
        close = enable_write(2);
        reopen = enable_write(3);
        wait_period(close);
        next_access(access);
        while (gating_probes::open_fall[FROZEN_LANE] <= access) begin
            @(negedge clk_core);
        end
        wait_core(4);
        note($sformatf("lane %0d closed at edge %0d, %0d after the access, power_valid %b at its last edge %0d",
                       FROZEN_LANE, gating_probes::open_fall[FROZEN_LANE], gating_probes::open_fall[FROZEN_LANE] - access,
                       gating_probes::lane_power[FROZEN_LANE], gating_probes::lane_edge[FROZEN_LANE]));
        if (gating_probes::lane_power[FROZEN_LANE] !== 1'b1) begin
            fail($sformatf("lane %0d closed with power_valid %b; the case aims at 1", FROZEN_LANE,
                           gating_probes::lane_power[FROZEN_LANE]));
        end
        wait_period(close + 256);
        check_closed($sformatf("lane %0d closed with power_valid at 1", FROZEN_LANE));

        wait_period(reopen);
        powers = gating_probes::power_count[FROZEN_LANE];
        delivered = gating_probes::broadcast_count[FROZEN_LANE];
        next_access(access);
        while (gating_probes::open_rise[FROZEN_LANE] <= access) begin
            @(negedge clk_core);
        end
        rise = gating_probes::open_rise[FROZEN_LANE];
        wait_core(4);
        if (gating_probes::power_count[FROZEN_LANE] - powers != 1 || gating_probes::power_high[FROZEN_LANE] != rise + 1) begin
            fail($sformatf("lane %0d reopened at edge %0d: %0d block powers at the normalizer, the last after edge %0d, expected one after edge %0d",
                           FROZEN_LANE, rise, gating_probes::power_count[FROZEN_LANE] - powers,
                           gating_probes::power_high[FROZEN_LANE], rise + 1));
        end
        wait_core(36);
        if (gating_probes::broadcast_count[FROZEN_LANE] - delivered != 1) begin
            fail($sformatf("lane %0d reopened at edge %0d: %0d steps sent to it in 40 cycles, expected 1", FROZEN_LANE,
                           rise, gating_probes::broadcast_count[FROZEN_LANE] - delivered));
        end
        note($sformatf("lane %0d reopened at edge %0d, its frozen block power taken once, after edge %0d", FROZEN_LANE,
                       rise, gating_probes::power_high[FROZEN_LANE]));
    endtask

    // The only open lane's clock enable is cleared and set again by the next
    // packet. The next packet completes about 200 cycles after the first
    // and the gate closes 28 cycles after it, so the bench holds the lane's
    // ring_quiet low at its gate from the clearing write until just after
    // the setting one, as a ring half that is still busy would.
    task automatic reenable_check();
        int clear;
        int first;
        int second;
        int fall;
        int rise;
        int watched [5];
        wait (event_count > 0);
        clear = enable_write(1);
        wait_period(clear);
        fall = gating_probes::open_fall[REENABLE_LANE];
        force dut.u_gate_2.ring_quiet = 1'b0;
        next_access(first);
        next_access(second);
        wait_core(4);
        release dut.u_gate_2.ring_quiet;

        wait_period(clear + 384);
        if (!gating_probes::gate_open[REENABLE_LANE] || gating_probes::open_fall[REENABLE_LANE] != fall) begin
            fail($sformatf("lane %0d's gate closed after edge %0d, between the clearing access at edge %0d and the setting one at edge %0d",
                           REENABLE_LANE, gating_probes::open_fall[REENABLE_LANE], first, second));
        end
        watched = '{gate_of(gating_probes::CAPTURE, REENABLE_LANE), gate_of(gating_probes::SUMMER_COLUMN, REENABLE_LANE % 4),
                    gate_of(gating_probes::SPINE, 0), gate_of(gating_probes::BCAST_COLUMN, REENABLE_LANE % 4),
                    gate_of(gating_probes::STEP, 0)};
        foreach (watched[w]) begin
            if (watched[w] < 0) begin
                fail("a gate that follows the lane's request was not found");
            end else if (gating_probes::gate_low[watched[w]] > first) begin
                fail($sformatf("enable of %s 0 after edge %0d, between the clearing access at edge %0d and the check",
                               gating_probes::gate_path[watched[w]], gating_probes::gate_low[watched[w]], first));
            end
        end
        rise = gating_probes::hist_fall[REENABLE_LANE];
        if (rise <= first || rise >= second || !gating_probes::hist_open[REENABLE_LANE]) begin
            fail($sformatf("lane %0d's hist_en fell at edge %0d and is %b now; the clearing access was at edge %0d and the setting one at edge %0d",
                           REENABLE_LANE, rise, gating_probes::hist_open[REENABLE_LANE], first, second));
        end
        note($sformatf("lane %0d's enable cleared at edge %0d and set at edge %0d; hist_en fell at edge %0d, its gate stayed open",
                       REENABLE_LANE, first, second, rise));
    endtask
