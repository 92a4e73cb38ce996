--- a/tb/tusker_pcc_tb.sv
+++ b/tb/tusker_pcc_tb.sv
@@ -34,7 +34,7 @@
     localparam int LANE_COEF = 8'h10;
     localparam int LANE_IM3 = 8'h20;
 
-    localparam logic [31:0] ID_VALUE = 32'h5043_4301;
+    localparam logic [31:0] ID_VALUE = 32'h5043_4302;
     localparam int MU_RESET = 16'h0800;
     localparam int DELTA_RESET = 24'h000400;
     localparam int LOOP_CFG_RESET = 20'h4_0200;
@@ -245,5 +245,6 @@
     `include "tusker_pcc_tb_checks.svh"
     `include "tusker_pcc_tb_runs.svh"
     `include "tusker_pcc_tb_discard.svh"
+    `include "tusker_pcc_tb_overload.svh"
 
 endmodule
--- a/tb/tusker_pcc_tb_checks.svh
+++ b/tb/tusker_pcc_tb_checks.svh
@@ -236,7 +236,7 @@
     endtask
 
     task automatic expect_top_status(input int expected, input string what);
-        reg_expect(0, TOP_STATUS, expected, 32'h0000_0007, what);
+        reg_expect(0, TOP_STATUS, expected, 32'h0000_000F, what);
     endtask
 
     int coef_i [LANES][TAPS + 2];
@@ -375,6 +375,8 @@
         int sum_q;
         int y_i;
         int y_q;
+        int v_i;
+        int v_q;
         sum_i = 0;
         sum_q = 0;
         for (int lane = 0; lane < LANES; lane++) begin
@@ -382,8 +384,9 @@
             sum_i += y_i;
             sum_q += y_q;
         end
-        full_i = ((pattern_i(n) <<< 4) - sum_i + 8) >>> 4;
-        full_q = ((pattern_q(n) <<< 4) - sum_q + 8) >>> 4;
+        pattern_sample(n, v_i, v_q);
+        full_i = ((v_i <<< 4) - sum_i + 8) >>> 4;
+        full_q = ((v_q <<< 4) - sum_q + 8) >>> 4;
     endfunction
 
     // cancelled output of a pattern sample
@@ -559,6 +562,8 @@
         int x_q;
         int p;
         int block;
+        int v_i;
+        int v_q;
         fifo = FIFO_LATENCY + (latency_match[0] ? 0 : 1);
         reg_read(0, TOP_MU, value);
         mu = value[15:0];
@@ -569,6 +574,7 @@
             read_coefficients(lane);
         end
         block = current_period() / BLOCK + 2;
+        clip_base = BLOCK * block;
         replica_from = BLOCK * block;
         replica_to = BLOCK * block + BLOCK - 1;
         wait_period(BLOCK * block + 6 * BLOCK);
@@ -585,6 +591,13 @@
             receive_full(n, fifo, full_i, full_q);
             e_i = sat(full_i, 14);
             e_q = sat(full_q, 14);
+
+            // an overloaded sample's error counts as an empty sample's
+            pattern_sample(n, v_i, v_q);
+            if (overloaded(v_i, v_q)) begin
+                e_i = 0;
+                e_q = 0;
+            end
             for (int lane = 0; lane < LANES; lane++) begin
                 first = n - lane_delay[lane] - fifo;
                 for (int t = 0; t < TAPS + 2; t++) begin
--- a/tb/tusker_pcc_tb_overload.svh
+++ b/tb/tusker_pcc_tb_overload.svh
@@ -0,0 +1,160 @@
+    localparam int STATUS_OVERLOAD = 8;
+
+    function automatic void plan_clip(input int offset, input int code);
+        clip_offset[clip_count] = offset;
+        clip_code[clip_count] = code;
+        clip_count++;
+    endfunction
+
+    // clips of each code, alone and in bursts, with every lane adapting
+    task automatic run_overload();
+        start_case("overload", 0, case_name != "");
+        stream_periods = case_periods + 80000;
+        play_to_end();
+        check_overload_sets();
+    endtask
+
+    // The sets are frozen and read back, and pattern samples with a clip of
+    // each code must come out as the pattern less the replicas. Two blocks
+    // of adaptation follow, one with a clip of each code and one with a
+    // burst, and each set must then be the update of its block without the
+    // errors of the clipped samples.
+    task automatic check_overload_sets();
+        logic [31:0] value;
+        for (int lane = 0; lane < LANES; lane++) begin
+            reg_write(lane_hop(lane), LANE_CTRL, 0);
+        end
+        wait_samples(4 * BLOCK);
+        for (int lane = 0; lane < LANES; lane++) begin
+            reg_read(lane_hop(lane), LANE_DELAY, value);
+            lane_delay[lane] = value[10:0];
+            read_coefficients(lane);
+        end
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+        expect_top_status(4'b0010, "rx_overload cleared after the scenario");
+
+        // outputs of clipped samples against the frozen sets
+        clip_count = 0;
+        for (int code = 0; code < 4; code++) begin
+            plan_clip(5 + 7 * code, code);
+        end
+        clip_base = current_period() + 8;
+        replica_from = clip_base;
+        replica_to = clip_base + 4 * BLOCK - 1;
+        wait_period(replica_to + 8);
+        replica_from = -1;
+        replica_to = -1;
+        note($sformatf("%0d outputs checked against the frozen sets, FIFO latencies %b", replica_checked,
+                       latency_match));
+        if (replica_checked < 4 * BLOCK) begin
+            fail($sformatf("only %0d outputs checked against the frozen sets", replica_checked));
+        end
+        expect_top_status(4'b1010, "rx_overload set by clipped pattern samples");
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+        expect_top_status(4'b0010, "rx_overload cleared");
+
+        check_one_update();
+        expect_top_status(4'b1010, "rx_overload set by a block with a clip of each code");
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+
+        clip_count = 0;
+        for (int k = 0; k < 12; k++) begin
+            plan_clip(9 + k, (k * 3) % 4);
+        end
+        check_one_update();
+        expect_top_status(4'b1010, "rx_overload set by a block with a burst of clips");
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+        expect_top_status(4'b0010, "rx_overload cleared");
+        clip_count = 0;
+        stream_periods = current_period() + 1;
+        wait_samples(8);
+    endtask
+
+    // clips in the first period after a core reset and after a tx reset
+    task automatic run_overload_reset();
+        exact_first = -1;
+        exact_last = -1;
+        start_case("overload_reset", 1, case_name != "");
+
+        // replicas masked while the histories refill after the tx reset
+        exact_first = 16384 + int'(events_reset_length(16384)) + 32;
+        exact_last = 16384 + int'(events_reset_length(16384)) + 1280;
+        play_to_end();
+        expect_top_status(4'b0010, "after the scenario");
+    endtask
+
+    // The write that clears rx_overload lands at the fourth clk_core edge
+    // after the top level's node takes the status byte at ring edge 6
+    // (interface, Ring, Timing). Returns whether a packet started at start
+    // has that edge at the end of an accept cycle, clear of the crossing
+    // margin, with capture the bench cycle that captures that cycle's sample.
+    function automatic bit clear_edge(input longint start, output int capture);
+        longint status_edge;
+        longint since;
+        status_edge = start + 7 * RING_PS;
+        since = (status_edge - core_reference_ps) % core_ps;
+        capture = int'((core_edge_after(status_edge) - core_reference_ps) / core_ps) + 3;
+        return since > CROSSING_MARGIN_PS && since < core_ps - CROSSING_MARGIN_PS
+               && (capture - stream_edge - 1) % 2 == 0;
+    endfunction
+
+    // a clearing write with a clipped sample shift periods from its cycle
+    task automatic clear_against_clip(input int shift, input int code, input int expected, input string what);
+        int capture;
+        int status;
+        logic [31:0] value;
+        longint start;
+        do begin
+            @(posedge clk_ring);
+            start = ring_edge_after(now_ps() - RING_PS);
+        end while (!clear_edge(start, capture));
+        tail_period = (capture - stream_edge - 1) / 2 + shift;
+        note($sformatf("%s: write lands in the accept cycle of period %0d, clip in period %0d", what,
+                       (capture - stream_edge - 1) / 2, tail_period));
+        tail_i = 300;
+        tail_q = -300;
+        clip_value(code, tail_i, tail_q);
+        ring_access(1'b1, 0, TOP_STATUS, STATUS_OVERLOAD, status, value, 1'b1);
+        if (status != STATUS_ACCEPTED) begin
+            fail($sformatf("%s: clearing write status %0d", what, status));
+        end
+        tail_period = -1;
+        expect_top_status(expected, what);
+    endtask
+
+    // write one to clear, then clips in the write's cycle, in empty periods
+    // and in the rejected phase
+    task automatic run_overload_clear();
+        start_case("overload_clear", 1, case_name != "");
+        play_to_end();
+        expect_top_status(4'b0010, "after the scenario");
+
+        // a set in the cycle of a clearing write wins
+        clear_against_clip(0, 0, 4'b1010, "clip in the cycle of a clearing write");
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+        clear_against_clip(-1, 1, 4'b0010, "clip one period before a clearing write");
+        clear_against_clip(1, 2, 4'b1010, "clip one period after a clearing write");
+        clear_against_clip(0, 3, 4'b1010, "clip in the cycle of a clearing write, flag already set");
+        reg_write(0, TOP_STATUS, 32'hFFFF_FFF7);
+        expect_top_status(4'b1010, "write with bit 3 at 0");
+        reg_write(0, TOP_STATUS, STATUS_OVERLOAD);
+        expect_top_status(4'b0010, "rx_overload cleared");
+
+        // neither an empty period nor the rejected phase is accepted
+        for (int code = 0; code < 4; code++) begin
+            empty_code = code;
+            wait_samples(8);
+        end
+        empty_code = -1;
+        expect_top_status(4'b0010, "clipped values in empty periods");
+        tail_period = current_period() + 4;
+        tail_i = 100;
+        tail_q = -100;
+        wait_period(tail_period);
+        rejected_code = 1;
+        wait_samples(8);
+        rejected_code = 2;
+        wait_samples(8);
+        tail_period = -1;
+        expect_top_status(4'b0011, "clipped samples in the rejected phase");
+    endtask
--- a/tb/tusker_pcc_tb_runs.svh
+++ b/tb/tusker_pcc_tb_runs.svh
@@ -495,17 +495,29 @@
         #0;
         case (test_name)
             "workload": run_workload();
-            "idle": run_idle();
+            "idle": begin
+                run_idle();
+                run_overload_clear();
+            end
             "delay_limits": run_delay_limits();
             "drift": run_drift();
             "power_step": run_power_step();
             "column": run_column();
-            "full_scale": run_full_scale();
+            "full_scale": begin
+                run_full_scale();
+                run_overload();
+            end
             "reenable": run_reenable();
             "adapt_toggle": run_adapt_toggle();
             "reset_core": run_reset_core();
-            "reset_tx": run_reset_tx();
+            "reset_tx": begin
+                run_reset_tx();
+                run_overload_reset();
+            end
             "reset_ring": run_reset_ring();
+            "overload": run_overload();
+            "overload_reset": run_overload_reset();
+            "overload_clear": run_overload_clear();
             default: fail($sformatf("unknown test '%s'", test_name));
         endcase
         finish_bench();
--- a/tb/tusker_pcc_tb_stimulus.svh
+++ b/tb/tusker_pcc_tb_stimulus.svh
@@ -212,6 +212,45 @@
         return ((period * 91) & 1023) - 512;
     endfunction
 
+    // overloaded codes, numbered as in the reference model
+    function automatic void clip_value(input int code, inout int v_i, inout int v_q);
+        case (code)
+            0: v_i = -2048;
+            1: v_i = 2047;
+            2: v_q = -2048;
+            default: v_q = 2047;
+        endcase
+    endfunction
+
+    function automatic bit overloaded(input int v_i, input int v_q);
+        return v_i == -2048 || v_i == 2047 || v_q == -2048 || v_q == 2047;
+    endfunction
+
+    // pattern samples replaced by overloaded codes, at offsets from clip_base
+    localparam int MAX_CLIPS = 32;
+    int clip_base = 0;
+    int clip_count = 0;
+    int clip_offset [MAX_CLIPS];
+    int clip_code [MAX_CLIPS];
+
+    function automatic void pattern_sample(input int period, output int v_i, output int v_q);
+        v_i = pattern_i(period);
+        v_q = pattern_q(period);
+        for (int k = 0; k < clip_count; k++) begin
+            if (period == clip_base + clip_offset[k]) begin
+                clip_value(clip_code[k], v_i, v_q);
+            end
+        end
+    endfunction
+
+    // single samples past the scenario: one accepted sample, a clipped one
+    // in the rejected cycle of a period, and clipped values in empty periods
+    int tail_period = -1;
+    int tail_i = 0;
+    int tail_q = 0;
+    int rejected_code = -1;
+    int empty_code = -1;
+
     task automatic drive_receive();
         int entry;
         int period;
@@ -228,8 +267,7 @@
             // receive pattern past the scenario, checked against the frozen sets
             period = (cycle - stream_edge) / 2;
             mode = REPLICA;
-            v_i = pattern_i(period);
-            v_q = pattern_q(period);
+            pattern_sample(period, v_i, v_q);
             rx_i <= 12'(v_i);
             rx_q <= 12'(v_q);
             rx_valid <= 1'b1;
@@ -247,6 +285,24 @@
             rx_i <= rx_words[period][23:12];
             rx_q <= rx_words[period][11:0];
             rx_valid <= 1'b1;
+        end else if (stream_on && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 0
+            && (cycle - stream_edge) / 2 == tail_period) begin
+            period = tail_period;
+            mode = EXACT;
+            v_i = tail_i;
+            v_q = tail_q;
+            rx_i <= 12'(v_i);
+            rx_q <= 12'(v_q);
+            rx_valid <= 1'b1;
+        end else if (stream_on && rejected_code >= 0 && cycle >= stream_edge && ((cycle - stream_edge) % 2) == 1) begin
+            mode = DROP;
+            v_i = 700;
+            v_q = -700;
+            clip_value(rejected_code, v_i, v_q);
+            rejected_code = -1;
+            rx_i <= 12'(v_i);
+            rx_q <= 12'(v_q);
+            rx_valid <= 1'b1;
         end else if (stream_on && wrong_phase_request) begin
             wrong_phase_request = 1'b0;
             mode = DROP;
@@ -255,6 +311,13 @@
             rx_i <= 12'd1000;
             rx_q <= -12'sd1000;
             rx_valid <= 1'b1;
+        end else if (empty_code >= 0) begin
+            v_i = 0;
+            v_q = 0;
+            clip_value(empty_code, v_i, v_q);
+            rx_i <= 12'(v_i);
+            rx_q <= 12'(v_q);
+            rx_valid <= 1'b0;
         end else begin
             v_i = 0;
             v_q = 0;
