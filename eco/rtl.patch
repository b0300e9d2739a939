--- a/rtl/fex_apb_bridge.sv
+++ b/rtl/fex_apb_bridge.sv
@@ -29,6 +29,7 @@
   // verilator lint_off SYNCASYNCNET
   logic       core_held_n;
   // verilator lint_on SYNCASYNCNET
+  logic       core_flag_n;
   logic       core_ready;
   logic [1:0] sync_filled;
   logic       ack_low;
@@ -66,17 +67,20 @@
   // between two pclk edges is still seen, and its output clears the request
   // path to the core below at once. It changes without a clock when it
   // falls, so the decisions read it only through u_core_reset_sync_apb.
+  // They take the copy that scan_mode does not bypass: with the bypass, a
+  // pulse between two pclk edges would clear forward and never be sampled.
   fex_reset_sync u_core_reset_flag (
     .clk       (apb_pclk),
     .rst_n_in  (core_rst_n_raw),
     .scan_mode (scan_mode),
-    .rst_n_out (core_held_n)
+    .rst_n_out (core_held_n),
+    .rst_n_sync(core_flag_n)
   );
 
   fex_sync #(.WIDTH(1)) u_core_reset_sync_apb (
     .clk   (apb_pclk),
     .rst_n (apb_rst_n),
-    .d     (core_held_n),
+    .d     (core_flag_n),
     .q     (core_ready)
   );
 
@@ -104,14 +108,12 @@
   assign answered = req_delayed && !request;
   assign request_next = start || keep_waiting;
 
-  // A core reset sets the core's acknowledge, so a request that the core has
-  // not answered can end on it, and only the flag tells the two apart. The
-  // flag and u_ack_sync see the same rst_n edge, and either can come out a
-  // cycle after the other. However short the pulse, the flag is low in the
-  // second or third cycle after that edge, no later than the cycle after the
-  // acknowledge shows, and a low flag ends the request too. reset_seen keeps
-  // any low flag since the request was raised, so with the flag of the
-  // deciding cycle it catches every reset that met an unanswered request.
+  // A core reset clears the core's acknowledge, so a request that the core
+  // has not answered ends on the flag, which is low in the second or third
+  // cycle after rst_n falls, however short the pulse. An acknowledge that
+  // the core raised just before the reset can still show for a cycle.
+  // reset_seen keeps any low flag since the request was raised, so with the
+  // flag of the deciding cycle it catches every reset that met the request.
   assign failed = reset_seen || !core_ready || ack_slverr;
   assign complete = answered || refused;
 
@@ -136,7 +138,9 @@
   // u_core_reset_flag, and forward lets it through again only after the flag
   // has been seen low with no request up. Such a request ends with an error
   // and never reaches the core. The flag is always low in the cycle after
-  // core_held_n releases flag_seen, so forward cannot stay closed.
+  // core_held_n releases flag_seen, so forward cannot stay closed. A low flag
+  // counts only while rst_n_sync is high: with scan_mode high, flag_seen is
+  // released at once, and the synchronizer may still show an earlier pulse.
   assign forward_next = forward || (flag_seen && !request);
   assign req_clear_n = apb_rst_n && core_held_n;
 
@@ -145,7 +149,7 @@
       flag_seen <= 1'b0;
       forward <= 1'b0;
     end else begin
-      flag_seen <= flag_seen || !core_ready;
+      flag_seen <= flag_seen || (!core_ready && core_flag_n);
       forward <= forward_next;
     end
   end
--- a/rtl/fex_registers.sv
+++ b/rtl/fex_registers.sv
@@ -85,13 +85,13 @@
   assign access = req_sync && !ack;
   assign write_access = access && req_write;
 
-  // The acknowledge comes out of reset high and falls only when the request
-  // is seen low. A request left over from before the reset is therefore never
-  // served, and the bridge raises no new one until the old one has been seen
-  // to fall, whatever the ratio of the two clocks.
+  // The acknowledge is low in reset and rises only after an access, so a
+  // reset pulse of any length raises no acknowledge. The bridge clears its
+  // request with the same rst_n edge, so no request from before the reset
+  // is served.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ack <= 1'b1;
+      ack <= 1'b0;
     end else begin
       ack <= access || (ack && !req_low);
     end
--- a/rtl/fex_reset_sync.sv
+++ b/rtl/fex_reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_n_in,
   input  logic scan_mode,
-  output logic rst_n_out
+  output logic rst_n_out,
+  output logic rst_n_sync
 );
 
   logic meta;
@@ -22,4 +23,7 @@
   // scan shift needs the reset under direct control of the pin
   assign rst_n_out = scan_mode ? rst_n_in : release_n;
 
+  // released two edges after the pin in either mode
+  assign rst_n_sync = release_n;
+
 endmodule
