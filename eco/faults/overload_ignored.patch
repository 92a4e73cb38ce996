deliberate test bug: the receive overload is ignored as in release 1.0, so the error of a
clipped sample reaches every lane as valid and TOP_STATUS bit 3 (rx_overload) is never set.

--- a/build/eco1/src/rtl/top/pcc_rx.v
+++ b/build/eco1/src/rtl/top/pcc_rx.v
@@ -90,8 +90,8 @@
 
     assign error_i = saturate_14(full_i);
     assign error_q = saturate_14(full_q);
-    assign error_valid = accept & ~overload;
-    assign overload_set = accept & overload;
+    assign error_valid = accept;
+    assign overload_set = 1'b0;
     assign error_load = rx_window;
 
 endmodule
