    // Every lane gate is closed and opened again by writes to LANE_CLK_EN
    // that land in either cycle of the sample period, with 0 to 6 ring
    // cycles more between the two, so the closures take many lengths. The
    // probes check that each stop of a lane's clock is an even number of
    // clk_core cycles and that no lane reads its history in the first
    // cycle of a lane period.
    localparam int GATE_TRIALS = 32;

    task automatic run_gate_phase();
        int landing;
        int landed [2][2];
        int stops;
        int odd;
        int lengths;
        start_pattern("gate_phase", 0);
        reg_write(0, TOP_LANE_CLK_EN, 8'hFF);
        for (int lane = 0; lane < LANES; lane++) begin
            reg_write(lane_hop(lane), LANE_DELAY, 17 + 157 * lane);
        end
        wait_samples(64);
        for (int close = 0; close < 2; close++) begin
            for (int open = 0; open < 2; open++) begin
                landed[close][open] = 0;
            end
        end
        aim_residue_low = -1;
        for (int trial = 0; trial < GATE_TRIALS; trial++) begin
            aim_phase = trial % 2;
            aimed_write(TOP_LANE_CLK_EN, 8'h00, landing);
            repeat (trial % 7) @(posedge clk_ring);
            aim_phase = (trial / 2) % 2;
            aimed_write(TOP_LANE_CLK_EN, 8'hFF, landing);
            landed[trial % 2][(trial / 2) % 2]++;
            wait_samples(40 + 13 * (trial % 5));
        end
        aim_phase = -1;
        expect_lane_state(8'hFF, 8'h00, 8'h00, "gate_phase: every gate open");

        if (tusker_pcc_tb_probes::stop_probes != LANES || tusker_pcc_tb_probes::read_probes != LANES) begin
            note($sformatf("lane clock stops and read phases not measured, %0d of %0d gate and %0d of %0d lane probes bound",
                           tusker_pcc_tb_probes::stop_probes, LANES, tusker_pcc_tb_probes::read_probes, LANES));
            return;
        end
        stops = 0;
        odd = 0;
        for (int lane = 0; lane < LANES; lane++) begin
            note($sformatf("lane %0d: %0d clock stops of %0d to %0d cycles, %0d odd, %0d history reads", lane,
                           tusker_pcc_tb_probes::stops_checked[lane], tusker_pcc_tb_probes::stop_shortest[lane],
                           tusker_pcc_tb_probes::stop_longest[lane], tusker_pcc_tb_probes::stops_odd[lane],
                           tusker_pcc_tb_probes::reads_seen[lane]));
            if (tusker_pcc_tb_probes::stops_checked[lane] < GATE_TRIALS) begin
                fail($sformatf("lane %0d's clock stopped %0d times, expected %0d", lane,
                               tusker_pcc_tb_probes::stops_checked[lane], GATE_TRIALS));
            end
            if (tusker_pcc_tb_probes::reads_seen[lane] == 0) begin
                fail($sformatf("lane %0d never read its history", lane));
            end
            stops += tusker_pcc_tb_probes::stops_checked[lane];
            odd += tusker_pcc_tb_probes::stops_odd[lane];
        end
        lengths = 0;
        for (int length = 0; length < 1024; length++) begin
            lengths += tusker_pcc_tb_probes::stop_length_seen[length];
        end
        note($sformatf("gate_phase: writes landed in cycles (close, open) 00 %0d, 01 %0d, 10 %0d, 11 %0d; %0d stop lengths",
                       landed[0][0], landed[0][1], landed[1][0], landed[1][1], lengths));
        $display("FIGURE lane_clock_stops %0d", stops);
        $display("FIGURE lane_clock_stops_odd %0d", odd);
    endtask
