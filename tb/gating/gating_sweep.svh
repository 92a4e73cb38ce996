    // R22: single lanes opened and closed again by LANE_CLK_EN writes. The
    // closing write starts at the clk_ring edge that makes the lane's last
    // clock edge the one that raises its hist_rd_en or its power_valid, so
    // that the gate freezes it at 1. The latency from that edge to the
    // lane's last edge is learnt for each phase of the edge against clk_core,
    // and a trial whose phase has not been seen yet is taken as it comes.
    localparam int SWEEP_TRIALS = 24;
    localparam int SWEEP_BINS = 8;
    localparam int SWEEP_CANDIDATES = 240;
    localparam int SWEEP_IDLE = 64;
    localparam int FINAL_IDLE = 4000;

    // the core reset reaches the top's and the lanes' logic this many
    // clk_core edges after the pin rises
    localparam int RESET_STAGES = 3;

    // a lane open this long would refill its history and become active
    localparam int OPEN_LIMIT = 2400;

    longint ring_last_ps = -1;
    int sweep_latency [SWEEP_BINS];
    int aimed [2];
    int hits [2];
    int calibrations = 0;

    // cycles between each kind's last high enable and its deadline, least
    // over every check; 0 when a gate closes exactly at its stated cycle
    int margin [gating_probes::NEW_KINDS];

    always @(posedge clk_ring) begin
        ring_last_ps = now_ps();
    end

    function automatic int phase_bin(input longint t);
        return int'(((t - core_first_ps) % CORE_PS) * SWEEP_BINS / CORE_PS);
    endfunction

    function automatic int later(input int a, input int b);
        return (a > b) ? a : b;
    endfunction

    // Deadlines of the top's clock gates (Tusker-PCC specification, Clock
    // gates at the top), from the edge at which each lane's gate_open and
    // hist_en, or the last valid bit of the step, fell: a gate stated to
    // close k cycles after its reference must hold its enable at 0 after
    // that edge plus k. The packer's last
    // edge, one after hist_en fell, clears the pending write, so the SRAM's
    // chip enable must be 0 after the edge after it; and a closed lane's
    // block power never reaches the normalizer.
    task automatic check_closed(input string when);
        int fall [LANES];
        int hist [LANES];
        int last_fall;
        int deadline;
        int index;
        string reference;
        last_fall = -1;
        for (int lane = 0; lane < LANES; lane++) begin
            fall[lane] = later(gating_probes::open_fall[lane], reset_edge + RESET_STAGES);
            hist[lane] = later(gating_probes::hist_fall[lane], reset_edge + RESET_STAGES);
            last_fall = later(last_fall, fall[lane]);
            if (gating_probes::gate_open[lane]) begin
                fail($sformatf("%s: lane %0d's gate open", when, lane));
            end
            if (gating_probes::ce_high[lane] >= hist[lane] + 2) begin
                fail($sformatf("%s: lane %0d's SRAM chip enable 1 after edge %0d, hist_en fell at edge %0d", when,
                               lane, gating_probes::ce_high[lane], hist[lane]));
            end
            if (gating_probes::power_high[lane] >= fall[lane] + 1) begin
                fail($sformatf("%s: lane %0d's block power valid at the step normalizer after edge %0d, its gate_open fell at edge %0d",
                               when, lane, gating_probes::power_high[lane], fall[lane]));
            end
        end
        for (int g = 0; g < gating_probes::gates; g++) begin
            index = gating_probes::gate_index[g];
            reference = "";
            case (gating_probes::gate_kind[g])
                gating_probes::PACKER, gating_probes::RAM: begin
                    deadline = hist[index] + ((gating_probes::gate_kind[g] == gating_probes::PACKER) ? 1 : 2);
                    reference = $sformatf("lane %0d's hist_en fell at edge %0d", index, hist[index]);
                end
                gating_probes::CAPTURE: begin
                    deadline = fall[index] + 1;
                    reference = $sformatf("lane %0d's gate_open fell at edge %0d", index, fall[index]);
                end
                gating_probes::SUMMER_COLUMN, gating_probes::BCAST_COLUMN: begin
                    deadline = later(fall[index], fall[index + 4])
                               + ((gating_probes::gate_kind[g] == gating_probes::SUMMER_COLUMN) ? 2 : 0);
                    reference = $sformatf("the column's last gate_open fell at edge %0d",
                                          later(fall[index], fall[index + 4]));
                end
                gating_probes::SPINE: begin
                    deadline = last_fall + 7;
                    reference = $sformatf("the last gate_open fell at edge %0d", last_fall);
                end
                gating_probes::STEP: begin
                    deadline = later(last_fall + 16, gating_probes::step_busy + 1 + 17);
                    reference = $sformatf("the last gate_open fell at edge %0d, the last valid bit at edge %0d",
                                          last_fall, gating_probes::step_busy + 1);
                end
                default: deadline = -1;
            endcase
            if (deadline >= 0 && (margin[gating_probes::gate_kind[g]] < 0
                                  || deadline - 1 - gating_probes::gate_high[g] < margin[gating_probes::gate_kind[g]])) begin
                margin[gating_probes::gate_kind[g]] = deadline - 1 - gating_probes::gate_high[g];
            end
            if (deadline >= 0 && gating_probes::gate_high[g] >= deadline) begin
                fail($sformatf("%s: enable of %s 1 after edge %0d, stated to be 0 from edge %0d, as %s", when,
                               gating_probes::gate_path[g], gating_probes::gate_high[g], deadline, reference));
            end
        end
    endtask

    function automatic int deadline_of_all();
        int last;
        last = gating_probes::step_busy;
        for (int lane = 0; lane < LANES; lane++) begin
            last = later(last, gating_probes::open_fall[lane]);
        end
        return last + 18;
    endfunction

    task automatic sweep_trial(input int trial, input int lane, input int aim);
        int waited;
        int open_edge;
        int target;
        int interval;
        longint first;
        longint chosen;
        int base;
        int bin;
        int predicted;
        bit calibrate;
        int status;
        logic [31:0] value;
        int last;
        bit hit_read;
        bit hit_power;

        // The lane runs until two reads and two block powers have come on
        // its grid. A lane frozen in mid-block finishes that block first and
        // sends a power off the grid, so only pulses from two blocks after
        // the opening count.
        open_edge = gating_probes::core_edge;
        reg_write(0, TOP_LANE_CLK_EN, 1 << lane);
        waited = 0;
        while (waited < 600 && !(gating_probes::gate_open[lane]
                                 && gating_probes::lane_read_edge[lane] - gating_probes::lane_read_interval[lane]
                                    > gating_probes::open_rise[lane] + 128
                                 && gating_probes::lane_power_edge[lane] - gating_probes::lane_power_interval[lane]
                                    > gating_probes::open_rise[lane] + 128
                                 && gating_probes::open_rise[lane] > open_edge)) begin
            @(negedge clk_core);
            waited++;
        end
        if (waited == 600) begin
            fail($sformatf("trial %0d: lane %0d opened at edge %0d but showed no two reads and two block powers (last at edges %0d and %0d)",
                           trial, lane, gating_probes::open_rise[lane], gating_probes::lane_read_edge[lane],
                           gating_probes::lane_power_edge[lane]));
            return;
        end
        if (gating_probes::lane_read_interval[lane] != 10 || gating_probes::lane_power_interval[lane] != 64) begin
            fail($sformatf("trial %0d: lane %0d reads every %0d cycles and sends its power every %0d, expected 10 and 64",
                           trial, lane, gating_probes::lane_read_interval[lane],
                           gating_probes::lane_power_interval[lane]));
        end

        // the first clk_ring edge whose learnt latency meets the target
        target = (aim == 0) ? gating_probes::lane_read_edge[lane] : gating_probes::lane_power_edge[lane];
        interval = (aim == 0) ? 10 : 64;
        first = ring_last_ps + 2 * RING_PS;
        chosen = -1;
        for (int candidate = 0; candidate < SWEEP_CANDIDATES && chosen < 0; candidate++) begin
            base = edges_by(first + candidate * RING_PS);
            bin = phase_bin(first + candidate * RING_PS);
            predicted = base + sweep_latency[bin];
            if (sweep_latency[bin] >= 0 && predicted > target && (predicted - target) % interval == 0) begin
                chosen = first + candidate * RING_PS;
            end
        end
        calibrate = chosen < 0;
        if (calibrate) begin
            chosen = first;
            calibrations++;
        end else begin
            aimed[aim]++;
        end
        base = edges_by(chosen);
        bin = phase_bin(chosen);
        while (now_ps() < chosen) begin
            @(posedge clk_ring);
        end
        ring_access(1'b1, 0, TOP_LANE_CLK_EN, 32'h0, status, value, 1'b1);
        if (status != STATUS_ACCEPTED) begin
            fail($sformatf("trial %0d: closing write status %0d", trial, status));
        end

        // closed: what the lane's last edge left at its ports
        waited = 0;
        while (waited < 600 && (gating_probes::gate_open[lane] || gating_probes::open_fall[lane] < open_edge)) begin
            @(negedge clk_core);
            waited++;
        end
        wait_core(4);
        if (waited == 600) begin
            fail($sformatf("trial %0d: lane %0d's gate did not close", trial, lane));
            return;
        end
        if (gating_probes::open_fall[lane] - gating_probes::open_rise[lane] > OPEN_LIMIT) begin
            fail($sformatf("trial %0d: lane %0d open for %0d cycles", trial, lane,
                           gating_probes::open_fall[lane] - gating_probes::open_rise[lane]));
        end
        last = gating_probes::lane_edge[lane];
        if (!calibrate && last - base != sweep_latency[bin]) begin
            note($sformatf("trial %0d: latency %0d cycles in phase %0d, learnt %0d", trial, last - base, bin,
                           sweep_latency[bin]));
        end
        sweep_latency[bin] = last - base;
        hit_read = gating_probes::lane_read[lane] === 1'b1;
        hit_power = gating_probes::lane_power[lane] === 1'b1;
        hits[0] += hit_read;
        hits[1] += hit_power;
        note($sformatf("trial %0d: lane %0d %s, last edge %0d, %0d cycles after the write's first edge%s%s", trial,
                       lane, calibrate ? "taken as it came" : (aim == 0) ? "aimed at a read" : "aimed at a block power",
                       last, last - base, hit_read ? ", closed with hist_rd_en at 1" : "",
                       hit_power ? ", closed with power_valid at 1" : ""));

        // every gate closes by its stated cycle and stays closed
        while (gating_probes::core_edge < deadline_of_all() + SWEEP_IDLE) begin
            @(negedge clk_core);
        end
        check_closed($sformatf("trial %0d", trial));
    endtask

    task automatic sweep();
        for (int bin = 0; bin < SWEEP_BINS; bin++) begin
            sweep_latency[bin] = -1;
        end
        aimed = '{0, 0};
        hits = '{0, 0};
        foreach (margin[kind]) begin
            margin[kind] = -1;
        end
        wait_period(512);
        check_closed("before the trials");
        for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
            if (current_period() > case_periods - 1024) begin
                fail($sformatf("the stream ended after %0d of %0d trials", trial, SWEEP_TRIALS));
                break;
            end
            sweep_trial(trial, trial % LANES, (trial + trial / LANES) % 2);
        end
        wait_core(FINAL_IDLE);
        check_closed("after the idle window");
        note($sformatf("R22: %0d trials, %0d aimed at a read and %0d at a block power, %0d taken as they came; %0d closed with hist_rd_en at 1, %0d with power_valid at 1",
                       SWEEP_TRIALS, aimed[0], aimed[1], calibrations, hits[0], hits[1]));
        if (margin[gating_probes::STEP] >= 0) begin
            note($sformatf("least margin to the stated cycle: packer %0d, SRAM %0d, capture %0d, summer column %0d, spine %0d, broadcast column %0d, step %0d",
                           margin[0], margin[1], margin[2], margin[3], margin[4], margin[5], margin[6]));
        end
        if (hits[0] == 0) begin
            fail("no trial closed a lane in the cycle of a history read");
        end
        if (hits[1] == 0) begin
            fail("no trial closed a lane in the cycle of a power_valid");
        end
    endtask
