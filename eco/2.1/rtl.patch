--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -1,7 +1,9 @@
 // APB slave on apb_pclk. Each access is latched and handed to the register
 // file in the core domain by a four-phase request/acknowledge handshake, and
 // apb_pready stays low until the acknowledge comes back. While the core is in
-// reset, accesses complete with an error and no request reaches the core.
+// reset, accesses complete with an error and no request reaches the core. An
+// APB reset abandons the access on the bus but not a request that has reached
+// the core: that handshake runs to its end, and its answer is dropped.
 module fex_apb_bridge (
   input  logic        apb_pclk,
   input  logic        apb_rst_n,
@@ -53,6 +55,7 @@
   logic       failed;
   logic       complete;
   logic       request_clk;
+  logic       request_free;
 
   // Acknowledge
   fex_sync #(.WIDTH(1)) u_ack_sync (
@@ -99,7 +102,9 @@
   assign core_down = sync_filled[1] && !core_ready;
 
   // Access decisions
-  assign idle = !request && !req_delayed && !refused && !apb_pready;
+  // req in idle: no access is taken while a request that an APB reset
+  // abandoned is still up, so the next request waits for that handshake.
+  assign idle = !request && !req_delayed && !refused && !apb_pready && !req;
   assign access = idle && apb_psel && apb_penable;
   assign take = access && ack_low;
   assign start = take && core_ready;
@@ -142,7 +147,15 @@
   // counts only while rst_n_sync is high: with scan_mode high, flag_seen is
   // released at once, and the synchronizer may still show an earlier pulse.
   assign forward_next = forward || (flag_seen && !request);
-  assign req_clear_n = apb_rst_n && core_held_n;
+
+  // Only the core's reset clears the request. An APB reset clears request,
+  // but not req: a request that is up when apb_rst_n falls stays up until the
+  // acknowledge is seen high, whatever the bridge's state, so the core
+  // always sees it fall, and the next request starts a new handshake. The
+  // acknowledge synchronizer reads low in the APB reset and for two cycles
+  // after it, which holds the request until a real sample of the
+  // acknowledge is out.
+  assign req_clear_n = core_held_n;
 
   always_ff @(posedge apb_pclk or negedge core_held_n) begin
     if (!core_held_n) begin
@@ -158,7 +171,7 @@
     if (!req_clear_n) begin
       req <= 1'b0;
     end else begin
-      req <= request_next && forward_next;
+      req <= (request_next && forward_next) || (req && !ack_sync);
     end
   end
 
@@ -179,11 +192,17 @@
   end
 
   // Request registers
-  // These hold through an APB reset, because the core may still be reading
-  // them in the cycles after the request falls.
+  // These hold through an APB reset, because the core reads them while the
+  // request is up, and an APB reset does not end a request. They load at
+  // every edge with neither request up, from two flops, and so at every edge
+  // that can raise req. An enable from take would race an APB reset that
+  // falls just before the edge: take falls with the reset's clear, and req
+  // can still rise on a request that the registers did not load.
+  assign request_free = !req && !request;
+
   fex_clock_gate u_request_gate (
     .clk       (apb_pclk),
-    .enable    (take),
+    .enable    (request_free),
     .scan_en   (scan_en),
     .gated_clk (request_clk)
   );
@@ -207,7 +226,7 @@
 
   forwarded_request_raised: assert property (
     @(posedge apb_pclk) disable iff (!apb_rst_n)
-    req |-> request
+    $rose(req) |-> $past(start && forward_next)
   );
 
   quiet_outside_completion: assert property (
