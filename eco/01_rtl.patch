--- a/rtl/top/pcc_ring_node.v
+++ b/rtl/top/pcc_ring_node.v
@@ -18,10 +18,11 @@
     output reg [15:0] mu,
     output reg [23:0] delta,
     input [23:0] lane_state,
-    input [2:0] top_status
+    input [2:0] top_status,
+    input overload_set
 );
 
-    localparam [31:0] ID_VALUE = 32'h5043_4301;
+    localparam [31:0] ID_VALUE = 32'h5043_4302;
 
     wire req;
     wire req_write;
@@ -37,6 +38,7 @@
     wire write_strobe;
     reg [31:0] read_data;
     reg [31:0] scratch;
+    reg rx_overload;
     wire address_ok;
     wire unused_engine_quiet;
     reg [RING_RESET_DELAY-1:0] ring_reset_q;
@@ -128,6 +130,18 @@
         end
     end
 
+    // sticky overload flag, write one to clear
+    // A set in the cycle of a clearing write wins, so no clip is lost.
+    always @(posedge clk_core) begin
+        if (rst_core) begin
+            rx_overload <= 1'b0;
+        end else if (overload_set) begin
+            rx_overload <= 1'b1;
+        end else if (write_strobe && access_address == 8'h06 && access_wdata[3]) begin
+            rx_overload <= 1'b0;
+        end
+    end
+
     always @(*) begin
         case (access_address)
             8'h00: read_data = ID_VALUE;
@@ -136,7 +150,7 @@
             8'h03: read_data = {8'd0, lane_state};
             8'h04: read_data = {16'd0, mu};
             8'h05: read_data = {8'd0, delta};
-            8'h06: read_data = {29'd0, top_status};
+            8'h06: read_data = {28'd0, rx_overload, top_status};
             8'h07: read_data = scratch;
             default: read_data = 32'd0;
         endcase
--- a/rtl/top/pcc_rx.v
+++ b/rtl/top/pcc_rx.v
@@ -14,7 +14,8 @@
     output wire [13:0] error_i,
     output wire [13:0] error_q,
     output wire        error_valid,
-    output wire        error_load
+    output wire        error_load,
+    output wire        overload_set
 );
 
     function [11:0] saturate_12;
@@ -66,6 +67,11 @@
 
     wire accept = rx_valid_q & rx_window;
 
+    // a clipped sample's error goes out as an empty sample's
+    wire overload_i = (rx_i_q == 12'h800) | (rx_i_q == 12'h7ff);
+    wire overload_q = (rx_q_q == 12'h800) | (rx_q_q == 12'h7ff);
+    wire overload = overload_i | overload_q;
+
     // output registers
     always @(posedge clk) begin
         if (rx_window) begin
@@ -84,7 +90,8 @@
 
     assign error_i = saturate_14(full_i);
     assign error_q = saturate_14(full_q);
-    assign error_valid = accept;
+    assign error_valid = accept & ~overload;
+    assign overload_set = accept & overload;
     assign error_load = rx_window;
 
 endmodule
--- a/rtl/top/tusker_pcc.v
+++ b/rtl/top/tusker_pcc.v
@@ -98,6 +98,7 @@
     wire [13:0] error_q;
     wire        error_valid;
     wire        error_load;
+    wire        overload_set;
 
     // step
     wire [191:0] power_data;
@@ -156,7 +157,8 @@
         .mu              (mu),
         .delta           (delta),
         .lane_state      ({active, refilled, gate_open}),
-        .top_status      ({fifo_error, fifo_running, rx_phase_error})
+        .top_status      ({fifo_error, fifo_running, rx_phase_error}),
+        .overload_set    (overload_set)
     );
 
     pcc_timing u_timing (
@@ -193,7 +195,8 @@
         .error_i      (error_i),
         .error_q      (error_q),
         .error_valid  (error_valid),
-        .error_load   (error_load)
+        .error_load   (error_load),
+        .overload_set (overload_set)
     );
 
     pcc_summer u_summer (
