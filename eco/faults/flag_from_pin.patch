deliberate test bug: the bridge's flag synchronizer reads the output that scan_mode bypasses, as in release 1.0

--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -80,7 +80,7 @@
   fex_sync #(.WIDTH(1)) u_core_reset_sync_apb (
     .clk   (apb_pclk),
     .rst_n (apb_rst_n),
-    .d     (core_flag_n),
+    .d     (core_held_n),
     .q     (core_ready)
   );
 
