--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -103,7 +103,7 @@
   // Access decisions
   // req in idle: no access is taken while a request that an APB reset
   // abandoned is still up, so the next request waits for that handshake.
-  assign idle = !request && !req_delayed && !refused && !apb_pready && !req;
+  assign idle = !request && !req_delayed && !refused && !apb_pready;
   assign access = idle && apb_psel && apb_penable;
   assign take = access && ack_low;
   assign start = take && core_ready;
