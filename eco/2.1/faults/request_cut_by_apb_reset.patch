--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -154,7 +154,7 @@
   // acknowledge synchronizer reads low in the APB reset and for two cycles
   // after it, which holds the request until a real sample of the
   // acknowledge is out.
-  assign req_clear_n = core_held_n;
+  assign req_clear_n = apb_rst_n && core_held_n;
 
   always_ff @(posedge apb_pclk or negedge core_held_n) begin
     if (!core_held_n) begin
