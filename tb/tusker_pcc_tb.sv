`timescale 1ns/1ps

`include "tusker_pcc_tb_probes.svh"

module tusker_pcc_tb #(
    parameter int TAPS = 4
);

    localparam int LANES = 8;
    localparam int BLOCK = 32;
    localparam int DEPTH = 4096;
    localparam int LOG = 64;
    localparam int LATENCY = 2;
    localparam int LATENCY_LIMIT = 5;
    localparam int MAX_FAILURES = 10;

    // inputs change this long after a clock edge, never on it, so that no
    // simulator can order the change before the edge's own sampling
    localparam real DRIVE_NS = 0.01;

    // registers
    localparam int TOP_ID = 8'h00;
    localparam int TOP_LANE_CLK_EN = 8'h01;
    localparam int TOP_LANE_ACTIVE = 8'h02;
    localparam int TOP_LANE_STATE = 8'h03;
    localparam int TOP_MU = 8'h04;
    localparam int TOP_DELTA = 8'h05;
    localparam int TOP_STATUS = 8'h06;
    localparam int TOP_SCRATCH = 8'h07;
    localparam int LANE_CTRL = 8'h00;
    localparam int LANE_DELAY = 8'h01;
    localparam int LANE_LOOP_CFG = 8'h02;
    localparam int LANE_STATUS = 8'h03;
    localparam int LANE_POWER = 8'h04;
    localparam int LANE_COEF = 8'h10;
    localparam int LANE_IM3 = 8'h20;

    localparam logic [31:0] ID_VALUE = 32'h5043_4302;
    localparam int MU_RESET = 16'h0800;
    localparam int DELTA_RESET = 24'h000400;
    localparam int LOOP_CFG_RESET = 20'h4_0200;

    localparam int STATUS_SENT = 8'h00;
    localparam int STATUS_ACCEPTED = 8'h01;
    localparam int STATUS_REFUSED = 8'h02;
    localparam int STATUS_UNKNOWN = 8'h03;

    // what the output must show for a captured receive cycle
    localparam int NONE = 0;
    localparam int EXACT = 1;
    localparam int CANCEL = 2;
    localparam int LOOSE = 3;
    localparam int DROP = 4;
    localparam int REPLICA = 5;

    // ports
    logic         clk_core = 1'b0;
    logic         clk_tx = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_tx_n = 1'b0;
    logic         rst_ring_n = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [50:0]  scan_in = '0;
    wire  [50:0]  scan_out;
    logic [11:0]  rx_i = '0;
    logic [11:0]  rx_q = '0;
    logic         rx_valid = 1'b0;
    wire  [11:0]  cancel_i;
    wire  [11:0]  cancel_q;
    wire          cancel_valid;
    logic [191:0] ref_data = '0;
    logic         ref_valid = 1'b0;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;

    tusker_pcc dut (
        .clk_core(clk_core),
        .clk_tx(clk_tx),
        .clk_ring(clk_ring),
        .rst_core_n(rst_core_n),
        .rst_tx_n(rst_tx_n),
        .rst_ring_n(rst_ring_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .rx_i(rx_i),
        .rx_q(rx_q),
        .rx_valid(rx_valid),
        .cancel_i(cancel_i),
        .cancel_q(cancel_q),
        .cancel_valid(cancel_valid),
        .ref_data(ref_data),
        .ref_valid(ref_valid),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid)
    );

    // run settings
    string test_name;
    string case_folder;
    int unsigned seed;
    real period_ns;
    int core_ps;
    int tx_phase_ps;
    int ring_phase_ps;
    int failures = 0;
    real watchdog_ns = 200000.0;

    function automatic void fail(input string what);
        failures++;
        $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, what, $realtime);
        if (failures >= MAX_FAILURES) begin
            $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
            $finish;
        end
    endfunction

    function automatic void note(input string what);
        $display("note %s: %s (at %0.3f ns)", test_name, what, $realtime);
    endfunction

    // random numbers
    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned s;
        s = state;
        s = s ^ (s << 13);
        s = s ^ (s >> 17);
        s = s ^ (s << 5);
        return s;
    endfunction

    int unsigned sequence_state;

    function automatic int unsigned random_below(input int unsigned limit);
        sequence_state = xorshift(sequence_state);
        return (limit == 0) ? 0 : (sequence_state % limit);
    endfunction

    function automatic int sat(input longint value, input int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) begin
            return int'(high);
        end
        if (value < low) begin
            return int'(low);
        end
        return int'(value);
    endfunction

    function automatic int lane_hop(input int lane);
        return (lane < 4) ? lane + 1 : 12 - lane;
    endfunction

    function automatic int lane_of_hop(input int hop);
        return (hop <= 4) ? hop - 1 : 12 - hop;
    endfunction

    function automatic int magnitude(input int value);
        return (value < 0) ? -value : value;
    endfunction

    // clocks
    // A hold leaves out that many rising edges of its clock, which then
    // goes on at its old phase. A shift delays the next rising edge of
    // clk_tx once, which moves its phase for good.
    int core_hold = 0;
    int tx_hold = 0;
    int tx_shift_ps = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        core_ps = $rtoi(period_ns * 1000.0 + 0.5);
        tusker_pcc_tb_probes::test_name = test_name;
        sequence_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (sequence_state == 0) begin
            sequence_state = 1;
        end
        repeat (4) begin
            sequence_state = xorshift(sequence_state);
        end

        // clk_tx never shares an edge with clk_core, so the bench's own
        // bookkeeping of the two streams cannot race
        tx_phase_ps = 20 + int'(random_below(core_ps - 40)) + core_ps * int'(random_below(2));
        ring_phase_ps = int'(random_below(5000));
        $display("note %s: seed %0d, clk_core %0d ps, clk_tx phase %0d ps, clk_ring phase %0d ps",
                 test_name, seed, core_ps, tx_phase_ps, ring_phase_ps);
        fork
            forever begin
                #((core_ps - core_ps / 2) / 1000.0);
                if (core_hold > 0) begin
                    core_hold--;
                end else begin
                    clk_core = 1'b1;
                end
                #((core_ps / 2) / 1000.0);
                clk_core = 1'b0;
            end
            begin
                #((core_ps - core_ps / 2 + tx_phase_ps) / 1000.0);
                forever begin
                    if (tx_hold > 0) begin
                        tx_hold--;
                    end else begin
                        clk_tx = 1'b1;
                    end
                    #(core_ps / 1000.0);
                    clk_tx = 1'b0;
                    #(core_ps / 1000.0);
                    if (tx_shift_ps > 0) begin
                        #(tx_shift_ps / 1000.0);
                        tx_shift_ps = 0;
                    end
                end
            end
            begin
                #(ring_phase_ps / 1000.0);
                forever begin
                    clk_ring = 1'b1;
                    #2.5;
                    clk_ring = 1'b0;
                    #2.5;
                end
            end
        join_none
    end

    // watchdog
    initial begin
        #1;
        forever begin
            #1000;
            if ($realtime > watchdog_ns) begin
                fail($sformatf("watchdog: run longer than %0.0f ns", watchdog_ns));
                $display("BENCH FAIL %s: watchdog", test_name);
                $finish;
            end
        end
    end

    `include "tusker_pcc_tb_stimulus.svh"
    `include "tusker_pcc_tb_ring.svh"
    `include "tusker_pcc_tb_ring_reset.svh"
    `include "tusker_pcc_tb_checks.svh"
    `include "tusker_pcc_tb_runs.svh"
    `include "tusker_pcc_tb_discard.svh"
    `include "tusker_pcc_tb_overload.svh"
    `include "tusker_pcc_tb_model.svh"
    `include "tusker_pcc_tb_refill.svh"
    `include "tusker_pcc_tb_fifo.svh"
    `include "tusker_pcc_tb_gate_phase.svh"

endmodule
