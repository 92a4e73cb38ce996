`timescale 1ns/1ps

module reset_unknown_tb;

    localparam real CORE_NS = 0.909;
    localparam real TX_NS = 1.818;
    localparam real RING_NS = 5.0;
    localparam real DRIVE_NS = 0.01;

    // minimum reset lengths in cycles of each domain
    localparam int CORE_RESET = 16;
    localparam int TX_RESET = 8;
    localparam int RING_RESET = 4;

    localparam int IDLE_CYCLES = 2000;
    localparam int TRAFFIC_CYCLES = 4000;

    logic         clk_core = 1'b0;
    logic         clk_tx = 1'b0;
    logic         clk_ring = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_tx_n = 1'b0;
    logic         rst_ring_n = 1'b0;
    // data inputs are unknown whenever their valid is low
    logic [11:0]  rx_i = 'x;
    logic [11:0]  rx_q = 'x;
    logic         rx_valid = 1'b0;
    logic [191:0] ref_data = 'x;
    logic         ref_valid = 1'b0;
    wire  [50:0]  scan_out;
    wire  [11:0]  cancel_i;
    wire  [11:0]  cancel_q;
    wire          cancel_valid;
    wire  [7:0]   ring_out_data;
    wire          ring_out_valid;

    tusker_pcc dut (
        .clk_core       (clk_core),
        .clk_tx         (clk_tx),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_tx_n       (rst_tx_n),
        .rst_ring_n     (rst_ring_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (51'd0),
        .scan_out       (scan_out),
        .rx_i           (rx_i),
        .rx_q           (rx_q),
        .rx_valid       (rx_valid),
        .cancel_i       (cancel_i),
        .cancel_q       (cancel_q),
        .cancel_valid   (cancel_valid),
        .ref_data       (ref_data),
        .ref_valid      (ref_valid),
        .ring_in_data   (8'bx),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );

    // clocks
    // clk_tx is offset from clk_core and clk_ring is unrelated to both
    always #(CORE_NS / 2) clk_core = ~clk_core;

    initial begin
        #0.317;
        forever #(TX_NS / 2) clk_tx = ~clk_tx;
    end

    initial begin
        #1.234;
        forever #(RING_NS / 2) clk_ring = ~clk_ring;
    end

    // probes
    int failures = 0;
    int samples = 0;
    int probes = 0;
    bit checking = 1'b0;
    string phase = "reset";
    bit reported [string];

    function automatic void probe(string name, logic unknown);
        probes++;
        if (unknown && !reported.exists(name)) begin
            reported[name] = 1'b1;
            failures++;
            $display("unknown %s at %0.3f ns (%s)", name, $realtime, phase);
        end
    endfunction

    // Ring data means something only while its valid is high, so it is
    // checked only then. Every other signal is checked in every sample.
`define LANE_PROBES(n) \
        probe(`"lane n rst_core`", $isunknown(dut.u_lane_``n.rst_core)); \
        probe(`"lane n rst_ring`", $isunknown(dut.u_lane_``n.rst_ring)); \
        probe(`"lane n sample_strobe`", $isunknown(dut.u_lane_``n.sample_strobe)); \
        probe(`"lane n block_strobe`", $isunknown(dut.u_lane_``n.block_strobe)); \
        probe(`"lane n hist_wr_pos`", $isunknown(dut.u_lane_``n.hist_wr_pos)); \
        probe(`"lane n active`", $isunknown(dut.u_lane_``n.active)); \
        probe(`"lane n err_valid`", $isunknown(dut.u_lane_``n.err_valid)); \
        probe(`"lane n step_valid`", $isunknown(dut.u_lane_``n.step_valid)); \
        probe(`"lane n ring_in_valid`", $isunknown(dut.u_lane_``n.ring_in_valid)); \
        probe(`"lane n ring_in_data`", dut.u_lane_``n.ring_in_valid !== 1'b0 && $isunknown(dut.u_lane_``n.ring_in_data)); \
        probe(`"lane n hist_rd_en`", $isunknown(dut.u_lane_``n.hist_rd_en)); \
        probe(`"lane n hist_rd_addr`", $isunknown(dut.u_lane_``n.hist_rd_addr)); \
        probe(`"lane n power_valid`", $isunknown(dut.u_lane_``n.power_valid)); \
        probe(`"lane n ring_out_valid`", $isunknown(dut.u_lane_``n.ring_out_valid)); \
        probe(`"lane n ring_out_data`", dut.u_lane_``n.ring_out_valid !== 1'b0 && $isunknown(dut.u_lane_``n.ring_out_data)); \
        probe(`"lane n ring_quiet`", $isunknown(dut.u_lane_``n.ring_quiet));

    // Outside shift mode a routed netlist's scan outputs carry the last flop
    // of each chain, which the specification leaves undefined, so only the
    // RTL's tied-low scan outputs are probed.
`define LANE_SCAN_PROBE(n) \
        probe(`"lane n scan_out`", $isunknown(dut.u_lane_``n.scan_out));

    // In a netlist, registers and clock gates are probed at their cells,
    // whose names the generated list takes from the netlist.
`define LANE_INNER_PROBES(n) \
        probe(`"lane n gate enable`", $isunknown(dut.gate_open[n])); \
        probe(`"lane n clock`", $isunknown(dut.lane_gclk[n])); \
        probe(`"lane n ring_allow`", $isunknown(dut.ring_allow[n])); \
        probe(`"lane n effective active`", $isunknown(dut.active[n])); \
        probe(`"lane n history write enable`", $isunknown(dut.hist_en[n])); \
        probe(`"lane n history refilled`", $isunknown(dut.refilled[n])); \
        probe(`"lane n adaptation gate enable`", $isunknown(dut.u_lane_``n.u_nlms.gate_enable)); \
        probe(`"lane n adaptation clock`", $isunknown(dut.u_lane_``n.u_nlms.gclk)); \
        probe(`"lane n history gate enable`", $isunknown(dut.u_hist_``n.packer_open)); \
        probe(`"lane n history clock`", $isunknown(dut.u_hist_``n.packer_clk)); \
        probe(`"lane n SRAM gate enable`", $isunknown(dut.u_hist_``n.u_ram_gate.enable)); \
        probe(`"lane n SRAM clock`", $isunknown(dut.u_hist_``n.ram_clk)); \
        probe(`"lane n summer gate enable`", $isunknown(dut.u_summer.gen_lane[n].capture_open)); \
        probe(`"lane n summer clock`", $isunknown(dut.u_summer.capture_clk[n]));

`define COLUMN_GATE_PROBES(c) \
        probe(`"column c summer gate enable`", $isunknown(dut.u_summer.gen_column[c].column_open)); \
        probe(`"column c summer clock`", $isunknown(dut.u_summer.column_clk[c])); \
        probe(`"column c broadcast gate enable`", $isunknown(dut.u_bcast.gen_column[c].column_open)); \
        probe(`"column c broadcast clock`", $isunknown(dut.u_bcast.gen_column[c].column_clk));

    task automatic sample();
        if (!checking) begin
            return;
        end
        samples++;
        probe("cancel_valid", $isunknown(cancel_valid));
        probe("ring_out_valid", $isunknown(ring_out_valid));
        probe("ring_out_data", ring_out_valid !== 1'b0 && $isunknown(ring_out_data));
`ifndef NETLIST
        probe("scan_out", $isunknown(scan_out));
`endif
`ifdef NETLIST
        `include "reset_probes.svh"
`else
        probe("rx_phase_error", $isunknown(dut.rx_phase_error));
        probe("FIFO running", $isunknown(dut.fifo_running));
        probe("FIFO error", $isunknown(dut.fifo_error));
        probe("LANE_CLK_EN", $isunknown(dut.lane_clk_en));
        probe("LANE_ACTIVE", $isunknown(dut.lane_active_req));
        probe("summer spine gate enable", $isunknown(dut.u_summer.spine_open));
        probe("summer spine clock", $isunknown(dut.u_summer.spine_clk));
        probe("step gate enable", $isunknown(dut.u_step.step_open));
        probe("step clock", $isunknown(dut.u_step.step_clk));
        `COLUMN_GATE_PROBES(0)
        `COLUMN_GATE_PROBES(1)
        `COLUMN_GATE_PROBES(2)
        `COLUMN_GATE_PROBES(3)
        `LANE_INNER_PROBES(0)
        `LANE_INNER_PROBES(1)
        `LANE_INNER_PROBES(2)
        `LANE_INNER_PROBES(3)
        `LANE_INNER_PROBES(4)
        `LANE_INNER_PROBES(5)
        `LANE_INNER_PROBES(6)
        `LANE_INNER_PROBES(7)
`endif
        `LANE_PROBES(0)
        `LANE_PROBES(1)
        `LANE_PROBES(2)
        `LANE_PROBES(3)
        `LANE_PROBES(4)
        `LANE_PROBES(5)
        `LANE_PROBES(6)
        `LANE_PROBES(7)
`ifndef NETLIST
        `LANE_SCAN_PROBE(0)
        `LANE_SCAN_PROBE(1)
        `LANE_SCAN_PROBE(2)
        `LANE_SCAN_PROBE(3)
        `LANE_SCAN_PROBE(4)
        `LANE_SCAN_PROBE(5)
        `LANE_SCAN_PROBE(6)
        `LANE_SCAN_PROBE(7)
`endif
    endtask

    // Samples are taken just after every edge of every clock, so that a
    // gated clock that is unknown only while its source is high is seen.
    always @(clk_core) begin
        #0.05;
        sample();
    end

    always @(clk_tx) begin
        #0.05;
        sample();
    end

    always @(clk_ring) begin
        #0.05;
        sample();
    end

    // reset, in the order that +order gives
    string order = "core_first";
    int unsigned random_state = 32'h1234_5678;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    task automatic release_reset(string name);
        case (name)
            "core": begin
                @(posedge clk_core);
                #0.3;
                rst_core_n = 1'b1;
            end
            "tx": begin
                @(posedge clk_tx);
                #0.7;
                rst_tx_n = 1'b1;
            end
            default: begin
                @(posedge clk_ring);
                #1.9;
                rst_ring_n = 1'b1;
            end
        endcase
        phase = {name, " released"};
        $display("rst_%s_n released at %0.3f ns", name, $realtime);
        repeat (40) @(posedge clk_core);
    endtask

    // asserted between edges, held for the minimum length
    task automatic pulse_reset(string name);
        phase = {name, " reset alone"};
        case (name)
            "core": begin
                #0.21;
                rst_core_n = 1'b0;
            end
            "tx": begin
                #0.43;
                rst_tx_n = 1'b0;
            end
            default: begin
                #0.65;
                rst_ring_n = 1'b0;
            end
        endcase
        $display("rst_%s_n asserted alone at %0.3f ns", name, $realtime);
        case (name)
            "core": repeat (CORE_RESET) @(posedge clk_core);
            "tx": repeat (TX_RESET) @(posedge clk_tx);
            default: repeat (RING_RESET) @(posedge clk_ring);
        endcase
        release_reset(name);
    endtask

    initial begin
        void'($value$plusargs("order=%s", order));
        fork
            repeat (CORE_RESET) @(posedge clk_core);
            repeat (TX_RESET) @(posedge clk_tx);
            repeat (RING_RESET) @(posedge clk_ring);
        join
        checking = 1'b1;
        phase = "reset held for its minimum";

        if (order == "core_first") begin
            release_reset("core");
            release_reset("tx");
            release_reset("ring");
        end else begin
            release_reset("ring");
            release_reset("tx");
            release_reset("core");
        end

        phase = "idle, every lane disabled";
        repeat (IDLE_CYCLES) @(posedge clk_core);

        // receive samples every other cycle and the reference running
        phase = "traffic, every lane disabled";
        fork
            begin
                repeat (TRAFFIC_CYCLES / 2) begin
                    @(posedge clk_core);
                    #DRIVE_NS;
                    rx_valid = 1'b1;
                    {rx_i, rx_q} = 24'(next_random());
                    @(posedge clk_core);
                    #DRIVE_NS;
                    rx_valid = 1'b0;
                    {rx_i, rx_q} = 'x;
                end
            end
            begin
                repeat (TRAFFIC_CYCLES / 2) begin
                    @(posedge clk_tx);
                    #DRIVE_NS;
                    ref_valid = 1'b1;
                    for (int word = 0; word < 6; word++) begin
                        ref_data[32 * word +: 32] = next_random();
                    end
                end
            end

            // each domain reset alone in mid-traffic
            begin
                repeat (TRAFFIC_CYCLES / 4) @(posedge clk_core);
                pulse_reset("tx");
                repeat (TRAFFIC_CYCLES / 8) @(posedge clk_core);
                pulse_reset("ring");
                repeat (TRAFFIC_CYCLES / 8) @(posedge clk_core);
                pulse_reset("core");
                phase = "traffic, every lane disabled";
            end
        join

        $display("reset check (%s): %0d samples, %0d probes, %0d signals unknown", order, samples, probes, failures);
        if (samples == 0 || probes == 0) begin
            $display("RESET FAIL nothing sampled");
        end else if (failures != 0) begin
            $display("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
