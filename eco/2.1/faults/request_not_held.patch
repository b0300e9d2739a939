--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -170,7 +170,7 @@
     if (!req_clear_n) begin
       req <= 1'b0;
     end else begin
-      req <= (request_next && forward_next) || (req && !ack_sync);
+      req <= request_next && forward_next;
     end
   end
 
