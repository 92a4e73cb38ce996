deliberate test bug: a ring write that clears rx_overload wins over an overloaded
sample in the same cycle (design review finding R18), so that clip is not reported.

--- a/build/eco1/src/rtl/top/pcc_ring_node.v
+++ b/build/eco1/src/rtl/top/pcc_ring_node.v
@@ -135,10 +135,10 @@
     always @(posedge clk_core) begin
         if (rst_core) begin
             rx_overload <= 1'b0;
-        end else if (overload_set) begin
-            rx_overload <= 1'b1;
         end else if (write_strobe && access_address == 8'h06 && access_wdata[3]) begin
             rx_overload <= 1'b0;
+        end else if (overload_set) begin
+            rx_overload <= 1'b1;
         end
     end
 
