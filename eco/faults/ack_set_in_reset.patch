deliberate test bug: the core's acknowledge is set in reset, as in release 1.0

--- a/rtl/fex_registers.sv
+++ b/rtl/fex_registers.sv
@@ -91,7 +91,7 @@
   // is served.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ack <= 1'b0;
+      ack <= 1'b1;
     end else begin
       ack <= access || (ack && !req_low);
     end
