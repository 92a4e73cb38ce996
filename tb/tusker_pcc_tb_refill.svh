    // history refill at the longest delays
    localparam int REFILL_SAMPLES = 1291;
    localparam int REFILL_DELAY = 1284;
    localparam int REFILL_MU = 16'h8000;

    // Samples to the rise of the effective active bit beyond the refill
    // itself: from the landing of the write that opens the gates, and from
    // the release of rst_tx_n beyond the FIFO latency that the run shows.
    // They were measured on the RTL, and each aim below leaves a sample
    // either way for them.
    localparam int REFILL_GATE_LAG = 3;
    localparam int REFILL_TX_LAG = 6;

    int refill_fifo = -1;

    // the rise within 3 to 6 samples before a boundary, or 6 to 8 after one
    localparam int RISE_BEFORE = 0;
    localparam int RISE_AFTER = 1;

    // Every lane sits at a delay of 1,278 to 1,284 with adaptation on, and
    // its gates are closed and opened again, or rst_tx_n is pulsed, so that
    // the effective active bit rises at an aimed distance from a boundary.
    // Pattern samples are overloaded, and so never adapt, except in the
    // block in which or after which the bit rises. A lane whose bit rose
    // before that block adapts on it from a zero set, and a lane whose bit
    // rose inside it does not, since a partial block is not applied. Every
    // output from the opening on must then follow the specification's
    // arithmetic, which reads only samples written since the refill began.
    task automatic run_refill();
        refill_fifo = -1;
        start_pattern("refill", 0);
        reg_write(0, TOP_LANE_CLK_EN, 8'hFF);
        reg_write(0, TOP_MU, REFILL_MU);
        for (int lane = 0; lane < LANES; lane++) begin
            lane_delay[lane] = REFILL_DELAY - (lane % 7);
            reg_write(lane_hop(lane), LANE_DELAY, lane_delay[lane]);
            reg_write(lane_hop(lane), LANE_CTRL, 1);
        end
        reg_write(0, TOP_LANE_ACTIVE, 8'hFF);
        clip_all = 1'b1;
        open_from = -1;
        open_to = -1;

        refill_trial(1'b0, RISE_BEFORE);
        refill_trial(1'b0, RISE_AFTER);
        refill_trial(1'b1, RISE_BEFORE);
        refill_trial(1'b1, RISE_AFTER);
        model_stop();
        clip_all = 1'b0;
        note($sformatf("refill: %0d outputs checked", model_checked));
    endtask

    task automatic refill_trial(input bit tx_reset, input int rise);
        int landing;
        int rise_period;
        int block;
        string what;
        what = $sformatf("%s, active bit %s", tx_reset ? "rst_tx_n pulsed" : "gates opened",
                         (rise == RISE_BEFORE) ? "3 to 6 samples before a boundary" : "6 to 8 samples after one");
        aim_phase = -1;
        aim_lead = 0;
        aim_residue_low = (rise == RISE_BEFORE) ? BLOCK - 6 : 6;
        aim_residue_high = (rise == RISE_BEFORE) ? BLOCK - 3 : 8;

        // gates or FIFO stopped; every replica then masked, so the sets
        // do not matter until the bit rises again and clears them
        model_stop();
        if (tx_reset) begin
            if (refill_fifo < 0) begin
                fail("refill: no FIFO latency was seen before the tx reset");
                refill_fifo = FIFO_LATENCY;
            end
            aim_lead = REFILL_SAMPLES + refill_fifo + REFILL_TX_LAG;
            #((random_below(core_ps - 40) + 20) / 1000.0);
            rst_tx_n = 1'b0;
            repeat (8) @(posedge clk_tx);
            while (!aim_accepts(cycle)) begin
                @(posedge clk_tx);
            end
            rise_period = period_of_cycle(cycle) + aim_lead;
            #(DRIVE_NS) rst_tx_n = 1'b1;
            wait_samples(8);
            model_start();
        end else begin
            aim_lead = REFILL_SAMPLES + REFILL_GATE_LAG;
            reg_write(0, TOP_LANE_CLK_EN, 8'h00);
            wait_samples(16);
            expect_lane_state(8'h00, 8'h00, 8'h00, "every gate closed");
            model_start();
            wait_samples(64);
            aimed_write(TOP_LANE_CLK_EN, 8'hFF, landing);
            rise_period = period_of_cycle(landing) + aim_lead;
        end

        // the block given to adaptation
        block = (rise == RISE_BEFORE) ? rise_period / BLOCK + 1 : rise_period / BLOCK;
        open_from = BLOCK * block;
        open_to = BLOCK * block + BLOCK - 1;
        note($sformatf("refill, %s: active bit expected in period %0d, block %0d %s", what, rise_period, block,
                       (rise == RISE_BEFORE) ? "adapts" : "does not adapt"));
        wait_period(BLOCK * block + BLOCK + BLOCK / 2);
        model_update(block, REFILL_MU, DELTA_RESET, (rise == RISE_BEFORE) ? '1 : '0);
        wait_period(BLOCK * block + 5 * BLOCK);
        expect_lane_state(8'hFF, 8'hFF, 8'hFF, $sformatf("refill, %s: every lane active", what));
        if (model_match == 0) begin
            note($sformatf("refill, %s: outputs differ from the specification's arithmetic", what));
        end else if (model_match != 2'b11) begin
            refill_fifo = FIFO_LATENCY + (model_match[0] ? 0 : 1);
        end
    endtask
