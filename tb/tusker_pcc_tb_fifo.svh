    // clocks held low for whole cycles, from the next rising edge on
    task automatic hold_core(input int cycles);
        @(negedge clk_core);
        core_hold = cycles;
        wait (core_hold == 0);
    endtask

    task automatic hold_tx(input int cycles);
        @(negedge clk_tx);
        tx_hold = cycles;
        wait (tx_hold == 0);
    endtask

    localparam int SLIP_PHASES = 4;
    localparam int SLIP_DELAY = 20;
    localparam int SLIP_WAIT = 128;
    localparam int SLIP_MU = 16'h8000;
    localparam int STATUS_FIFO_ERROR = 4;

    // FIFO slips of 3 entries. At four phases of clk_tx a quarter period
    // apart, the block restarts and every lane adapts on one block of
    // pattern samples after its refill, and on overloaded samples after it.
    // clk_core is then held for 6 cycles (3 entries more in the FIFO),
    // clk_tx for 3 of its cycles twice (back, then 3 fewer), and clk_core
    // for 6 again. Every output must follow the sets that the bench
    // computes, at one FIFO latency for the whole phase, so no reference
    // entry may be lost or repeated, and TOP_STATUS must show no FIFO
    // error after each slip.
    task automatic run_fifo_slip();
        int base_ps;
        int block;
        int tries;
        logic [31:0] value;
        base_ps = 20 + int'(random_below(core_ps / 2 - 60));
        for (int k = 0; k < SLIP_PHASES; k++) begin
            start_pattern("fifo_slip", k % 2, base_ps + k * (core_ps / 2));
            reference_free = 1'b1;
            reg_write(0, TOP_LANE_CLK_EN, 8'hFF);
            reg_write(0, TOP_MU, SLIP_MU);
            for (int lane = 0; lane < LANES; lane++) begin
                lane_delay[lane] = SLIP_DELAY + 7 * lane;
                reg_write(lane_hop(lane), LANE_DELAY, lane_delay[lane]);
                reg_write(lane_hop(lane), LANE_CTRL, 1);
            end
            reg_write(0, TOP_LANE_ACTIVE, 8'hFF);

            // refill, then one adapted block
            wait_samples(REFILL_SAMPLES);
            tries = 0;
            do begin
                reg_read(0, TOP_LANE_STATE, value);
                tries++;
            end while (value[23:16] != 8'hFF && tries < 8);
            if (value[23:16] != 8'hFF) begin
                fail($sformatf("fifo_slip: LANE_STATE 0x%08x, the lanes never became active", value));
            end
            clip_all = 1'b1;
            block = current_period() / BLOCK + 2;
            open_from = BLOCK * block;
            open_to = BLOCK * block + BLOCK - 1;
            model_start();
            wait_period(BLOCK * block + BLOCK + BLOCK / 2);
            model_update(block, SLIP_MU, DELTA_RESET, '1);
            wait_period(BLOCK * block + 4 * BLOCK);

            tusker_pcc_tb_probes::fifo_watch = 1'b1;
            fifo_slip(1'b0, 6, "clk_core held for 6 cycles");
            fifo_slip(1'b1, 3, "clk_tx then held for 3 cycles");
            fifo_slip(1'b1, 3, "clk_tx held for 3 cycles again");
            fifo_slip(1'b0, 6, "clk_core then held for 6 cycles");
            tusker_pcc_tb_probes::fifo_watch = 1'b0;
            model_stop();
            clip_all = 1'b0;
            note($sformatf("fifo_slip at clk_tx phase %0d ps: FIFO latencies %b", tx_phase_ps, model_match));
        end
        reference_free = 1'b0;
        note($sformatf("fifo_slip: %0d outputs checked", model_checked));
        fifo_report();
    endtask

    task automatic fifo_slip(input bit tx, input int cycles, input string what);
        logic [31:0] value;
        if (tx) begin
            hold_tx(cycles);
        end else begin
            hold_core(cycles);
        end
        wait_samples(SLIP_WAIT);
        reg_read(0, TOP_STATUS, value);
        if (value[2:0] != 3'b010) begin
            fail($sformatf("fifo_slip at clk_tx phase %0d ps, %s: TOP_STATUS 0x%08x, expected FIFO running without error",
                           tx_phase_ps, what, value));
        end
    endtask

    // words checked by the FIFO's probe, or a note that it is not bound
    function automatic void fifo_report();
        if (tusker_pcc_tb_probes::fifo_probes != 1) begin
            note("FIFO reads not watched, the probe is not bound");
            return;
        end
        note($sformatf("FIFO reads: %0d words watched, %0d out of sequence", tusker_pcc_tb_probes::fifo_words,
                       tusker_pcc_tb_probes::fifo_slips));
        if (tusker_pcc_tb_probes::fifo_words == 0) begin
            fail("the FIFO's probe saw no word while the bench watched");
        end
        $display("FIGURE fifo_words_watched %0d", tusker_pcc_tb_probes::fifo_words);
    endfunction

    // FIFO error after holds of either clock. A core reset before each
    // clears the sticky bit and restarts the FIFO. clk_core held for N
    // cycles leaves N/2 more entries in the FIFO: up to 3 must pass without
    // error, and from 5 on an entry is overwritten before it is read and
    // must set the error, whatever the count. clk_tx held for 8 cycles or
    // more empties it.
    localparam int OVERFLOW_TRIALS = 16;
    localparam bit OVERFLOW_TX [OVERFLOW_TRIALS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1};
    localparam int OVERFLOW_CYCLES [OVERFLOW_TRIALS] = '{2, 4, 6, 10, 24, 30, 32, 36, 56, 64, 90, 100, 7003, 8, 16,
                                                         100};
    localparam bit OVERFLOW_ERROR [OVERFLOW_TRIALS] = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

    task automatic run_fifo_overflow();
        logic [31:0] value;
        string what;
        start_pattern("fifo_overflow", 1);
        reference_free = 1'b1;
        for (int k = 0; k < OVERFLOW_TRIALS; k++) begin
            what = $sformatf("%s held for %0d cycles", OVERFLOW_TX[k] ? "clk_tx" : "clk_core", OVERFLOW_CYCLES[k]);
            @(negedge clk_core);
            rst_core_n = 1'b0;
            wait_core(16);
            #(DRIVE_NS) rst_core_n = 1'b1;
            wait_core(64);
            expect_top_status(3'b010, $sformatf("fifo_overflow, before %s", what));
            if (OVERFLOW_TX[k]) begin
                hold_tx(OVERFLOW_CYCLES[k]);
            end else begin
                hold_core(OVERFLOW_CYCLES[k]);
            end
            wait_core(32);
            reg_read(0, TOP_STATUS, value);
            if (value[3:0] != {1'b0, OVERFLOW_ERROR[k], 2'b10}) begin
                fail($sformatf("fifo_overflow, %s: TOP_STATUS 0x%08x, expected 0x%08x", what, value,
                               {1'b0, OVERFLOW_ERROR[k], 2'b10}));
            end else begin
                note($sformatf("fifo_overflow, %s: TOP_STATUS 0x%08x", what, value));
            end
        end
        reference_free = 1'b0;
    endtask
