`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam int CHAINS = 51;
`else
    localparam int CHAINS = 49;
`endif
    localparam int LIMIT = 1000;

    // Lengths are sought up to SEARCH, beyond the limit, so that a chain that
    // is too long is still measured, and every chain then shifts at least
    // TAIL bits through its whole length.
    localparam int SEARCH = 1200;
    localparam int TAIL = 256;
    localparam int CYCLES = SEARCH + TAIL;

    logic clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];

    always #5 clock = ~clock;

    // shift mode: test_mode and scan_en high, every clock at 10 ns
`ifdef SCAN_TOP
    tusker_pcc dut (
        .clk_core       (clock),
        .clk_tx         (clock),
        .clk_ring       (clock),
        .rst_core_n     (1'b1),
        .rst_tx_n       (1'b1),
        .rst_ring_n     (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rx_i           (12'd0),
        .rx_q           (12'd0),
        .rx_valid       (1'b0),
        .cancel_i       (),
        .cancel_q       (),
        .cancel_valid   (),
        .ref_data       (192'd0),
        .ref_valid      (1'b0),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid ()
    );

    // lane scan outputs, to follow each chain through the lanes in ring order
    localparam int LANES = 8;
    localparam int RING_ORDER [LANES] = '{0, 1, 2, 3, 7, 6, 5, 4};
    wire [48:0] lane_out [LANES];
    logic [48:0] lane_seen [LANES][CYCLES];

    assign lane_out[0] = dut.u_lane_0.scan_out;
    assign lane_out[1] = dut.u_lane_1.scan_out;
    assign lane_out[2] = dut.u_lane_2.scan_out;
    assign lane_out[3] = dut.u_lane_3.scan_out;
    assign lane_out[4] = dut.u_lane_4.scan_out;
    assign lane_out[5] = dut.u_lane_5.scan_out;
    assign lane_out[6] = dut.u_lane_6.scan_out;
    assign lane_out[7] = dut.u_lane_7.scan_out;

    function automatic string domain(int chain);
        if (chain < 48) return "clk_core";
        if (chain == 48) return "clk_ring";
        return "clk_tx";
    endfunction
`else
    pcc_lane dut (
        .clk_core       (clock),
        .clk_ring       (clock),
        .rst_core       (1'b0),
        .rst_ring       (1'b0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .sample_strobe  (1'b0),
        .block_strobe   (1'b0),
        .hist_wr_pos    (11'd0),
        .active         (1'b0),
        .ring_allow     (1'b0),
        .hist_rd_en     (),
        .hist_rd_addr   (),
        .hist_rd_data   (120'd0),
        .replica_i      (),
        .replica_q      (),
        .err_i          (14'd0),
        .err_q          (14'd0),
        .err_valid      (1'b0),
        .step           (16'd0),
        .step_valid     (1'b0),
        .power          (),
        .power_valid    (),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .ring_quiet     ()
    );

    function automatic string domain(int chain);
        return chain < 48 ? "clk_core" : "clk_ring";
    endfunction
`endif

    // At the falling edge of cycle n the outputs are sampled and then bit n
    // is driven, so a chain of L flops shows bit n at cycle n + L.
    int seed = 1;
    int failed = 0;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clock);
            seen[cycle] = scan_out;
`ifdef SCAN_TOP
            for (int lane = 0; lane < LANES; lane++) begin
                lane_seen[lane][cycle] = lane_out[lane];
            end
`endif
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[cycle][chain] = 1'($urandom);
            end
            scan_in = sent[cycle];
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        if (failed == 0) begin
            $display("SCAN PASS %0d chains", CHAINS);
        end else begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
        end
        $finish;
    end

    // a scan output of the level, or with a lane's index that lane's own
    function automatic logic observed(int chain, int lane, int cycle);
`ifdef SCAN_TOP
        if (lane >= 0) return lane_seen[lane][cycle][chain];
`endif
        return seen[cycle][chain];
    endfunction

    // errors of one delay and polarity, counted up to the first when stop is set
    function automatic int errors(int chain, int lane, int delay, logic inverted, bit stop);
        int count = 0;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (observed(chain, lane, cycle) !== (sent[cycle - delay][chain] ^ inverted)) begin
                count++;
                if (stop) return count;
            end
        end
        return count;
    endfunction

    function automatic int delay_at(int chain, int lane);
        for (int delay = 0; delay <= SEARCH; delay++) begin
            if (errors(chain, lane, delay, 1'b0, 1) == 0 || errors(chain, lane, delay, 1'b1, 1) == 0) begin
                return delay;
            end
        end
        return -1;
    endfunction

    task automatic check_chain(int chain);
        int length = -1;
        logic inverted = 1'b0;
        int best = -1;
        int best_errors = CYCLES;
        string faults = "";
        string polarity;
        string route = "";
        bit ring_fault = 1'b0;

        for (int delay = 0; delay <= SEARCH && length < 0; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                if (errors(chain, -1, delay, 1'(polarity), 1) == 0) begin
                    length = delay;
                    inverted = 1'(polarity);
                end
            end
        end

        if (length < 0) begin
            int unknown = 0;
            for (int cycle = SEARCH; cycle < CYCLES; cycle++) begin
                unknown += $isunknown(seen[cycle][chain]) ? 1 : 0;
            end
            for (int delay = 0; delay <= SEARCH; delay++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    int count = errors(chain, -1, delay, 1'(polarity), 0);
                    if (best < 0 || count * (CYCLES - best) < best_errors * (CYCLES - delay)) begin
                        best = delay;
                        best_errors = count;
                    end
                end
            end
            failed++;
            $display("chain %0d %s broken: no length up to %0d carries every bit, nearest %0d with %0d of %0d bits wrong, %0d of the last %0d outputs unknown",
                     chain, domain(chain), SEARCH, best, best_errors, CYCLES - best, unknown, TAIL);
            return;
        end

        // each scan flop has only an inverting output
        if (inverted !== 1'(length % 2)) begin
            faults = {faults, " polarity"};
        end
        if (length > LIMIT) begin
            faults = {faults, " over_limit"};
        end
        if (length == 0) begin
            faults = {faults, " empty"};
        end
`ifdef SCAN_TOP
        // each lane's output must see the bits later than the lane before it
        // in ring order, and the last lane's at the level's own output
        if (chain <= 48) begin
            int previous = 0;
            route = ", through lanes at";
            for (int step = 0; step < LANES; step++) begin
                int delay = delay_at(chain, RING_ORDER[step]);
                route = $sformatf("%s %0d", route, delay);
                if (delay <= previous || (step == LANES - 1 && delay != length)) begin
                    ring_fault = 1'b1;
                end
                previous = delay;
            end
            if (ring_fault) begin
                faults = {faults, " ring_order"};
            end
        end
`endif
        if (faults != "") begin
            failed++;
        end
        polarity = inverted ? "inverted" : "true";
        $display("chain %0d %s length %0d %s, %0d bits intact%s%s", chain, domain(chain), length,
                 polarity, CYCLES - length, route,
                 faults == "" ? "" : {" FAULT", faults});
    endtask

endmodule
