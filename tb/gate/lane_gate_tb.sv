`timescale 1ns/1ps

module lane_gate_tb;

    localparam real CORE_NS = 0.909;
    localparam real RING_NS = 5.0;

    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core = 1'b1;
    reg clk_en = 1'b0;
    reg ring_quiet = 1'b1;
    wire gclk;
    wire gate_open;
    wire ring_allow;
    wire active;
    wire hist_en;

    pcc_lane_gate dut (
        .clk_core(clk_core),
        .rst_core(rst_core),
        .test_mode(1'b0),
        .clk_en(clk_en),
        .active_req(1'b1),
        .refilled(1'b1),
        .ring_quiet(ring_quiet),
        .gclk(gclk),
        .gate_open(gate_open),
        .ring_allow(ring_allow),
        .active(active),
        .hist_en(hist_en)
    );

    always #(CORE_NS / 2.0) clk_core = !clk_core;
    always #(RING_NS / 2.0) clk_ring = !clk_ring;

    int failures = 0;
    int closes = 0;
    int busy_ring_cycles = 0;
    int quiet_core_cycles = 0;

    // the lane's clk_ring half: ring_allow through two flops, and an access
    // that keeps the half busy for busy_ring_cycles after the allowance falls
    reg [1:0] allow_ring;
    int busy_left = 0;

    always @(posedge clk_ring) begin
        allow_ring <= {allow_ring[0], ring_allow};
        if (allow_ring[1]) begin
            busy_left <= busy_ring_cycles;
            ring_quiet <= 1'b0;
        end else if (busy_left > 0) begin
            busy_left <= busy_left - 1;
            ring_quiet <= 1'b0;
        end else begin
            ring_quiet <= 1'b1;
        end
    end

    // the gated clock may stop only once ring_quiet has been 1 for the two
    // clk_core cycles of its synchronizer
    reg gate_open_last = 1'b1;

    always @(posedge clk_core) begin
        quiet_core_cycles <= ring_quiet ? quiet_core_cycles + 1 : 0;
        gate_open_last <= gate_open;
        if (!rst_core && gate_open_last && !gate_open) begin
            closes++;
            if (quiet_core_cycles < 2) begin
                failures++;
                $display("GATE FAIL the gate closed %0d clk_core cycles after ring_quiet rose (at %0.3f ns)",
                         quiet_core_cycles, $realtime);
            end
        end
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // one enable and disable, the ring half busy for a given time
    task automatic open_and_close(input int busy);
        int waited;
        busy_ring_cycles = busy;
        clk_en = 1'b1;
        cycles(40);
        if (!gate_open || !ring_allow) begin
            failures++;
            $display("GATE FAIL gate not open with its enable set (at %0.3f ns)", $realtime);
        end
        clk_en = 1'b0;
        waited = 0;
        while (gate_open && waited < 2000) begin
            cycles(1);
            waited++;
        end
        if (gate_open) begin
            failures++;
            $display("GATE FAIL gate still open 2000 cycles after its enable fell (at %0.3f ns)", $realtime);
        end
        $display("closed %0d clk_core cycles after the enable fell, ring half busy %0d clk_ring cycles", waited, busy);
        cycles(20);
    endtask

    initial begin
        allow_ring = 2'b00;
        cycles(20);
        rst_core = 1'b0;
        cycles(40);
        open_and_close(0);
        open_and_close(3);
        open_and_close(40);
        if (closes != 4) begin
            failures++;
            $display("GATE FAIL %0d closes seen, 4 expected", closes);
        end
        if (failures == 0) begin
            $display("GATE PASS %0d closes", closes);
        end else begin
            $display("GATE FAIL %0d failures", failures);
        end
        $finish;
    end

endmodule
