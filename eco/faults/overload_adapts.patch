deliberate test bug: an overloaded sample's error reaches the lanes as valid, as in
release 1.0, so every lane adapts on the clipped sample; rx_overload is still set.

--- a/build/eco1/src/rtl/top/pcc_rx.v
+++ b/build/eco1/src/rtl/top/pcc_rx.v
@@ -90,7 +90,7 @@
 
     assign error_i = saturate_14(full_i);
     assign error_q = saturate_14(full_q);
-    assign error_valid = accept & ~overload;
+    assign error_valid = accept;
     assign overload_set = accept & overload;
     assign error_load = rx_window;
 
