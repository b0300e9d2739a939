deliberate test bug: flag_seen counts a low flag before rst_n_sync is released, as in release 1.0

--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -149,7 +149,7 @@
       flag_seen <= 1'b0;
       forward <= 1'b0;
     end else begin
-      flag_seen <= flag_seen || (!core_ready && core_flag_n);
+      flag_seen <= flag_seen || !core_ready;
       forward <= forward_next;
     end
   end
