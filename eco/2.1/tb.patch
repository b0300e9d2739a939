--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,10 +29,11 @@
 
 The sign-off list runs ``workload``, ``latency``, ``backpressure``,
 ``duty``, ``cross0``, ``core_reset+scan_reset+scan_short_reset``, ``config+counters``,
-``random``, ``sync``, ``regs+clear_burst``, ``apb_start+apb_reset`` and
-``apb_core_reset``. The ``apb_start`` run is given random start values
-(``+verilator+rand+reset+2``, with the seed that the sign-off command passes,
-and ``+verilator+seed+1`` in ``make bench``).
+``random``, ``sync``, ``regs+clear_burst``,
+``apb_start+apb_reset+apb_reset_taken`` and ``apb_core_reset``. The
+``apb_start`` run is given random start values (``+verilator+rand+reset+2``,
+with the seed that the sign-off command passes, and ``+verilator+seed+1`` in
+``make bench``).
 
 ====================  =====================================================================
 part                  what it checks
@@ -71,6 +72,9 @@
                       point of an access, accesses posted in a reset and after it, two
                       pulses in a row, ``apb_presetn`` pulses during accesses and idle,
                       ``scan_mode`` changed around held resets
+``apb_reset_taken``   ``apb_presetn`` at every point of a read and a write that the bridge
+                      hands to the core, with ``clk`` at 21 ns and with ``apb_pclk`` at 5 ns;
+                      the access after the release gets its own answer
 ====================  =====================================================================
 
 Case files
@@ -348,6 +352,79 @@
 ``pslverr``. It fails when one of these groups is empty, or when the falls
 miss one of the eight eighths of the ``clk`` period.
 
+``apb_reset_taken`` checks that an APB reset lets a request run to its end,
+as the Resets section of the interface requires from release 2.1 on: the
+core performs the cut access once, and the next access gets its own answer.
+Releases 1.1 and 2.0 fail it (finding E2 of the *lodos-fex design review*).
+The trials run in two settings in which the core can answer after the bridge
+is out of reset again. The first has ``scan_mode`` high and ``clk`` at 21 ns,
+so that the pin reaches the bridge directly. The second has ``scan_mode`` low
+and ``apb_pclk`` at 5 ns against ``clk`` at 7.142 ns. At the end the clocks
+return to ``+period_ns`` and 20 ns, with the rising edges of ``clk`` back on
+their grid, so that other parts can follow in the same simulation.
+
+The bench sees only the ports, so it places the points of an access from the
+clock edges. The edge that samples the access phase, at which the bridge
+raises the request, is called E here.
+
+=====================  ==================================================================
+point of the access    ``apb_presetn`` falls
+=====================  ==================================================================
+setup phase            from the start of the access until ``apb_penable`` rises
+access phase           before E
+request up             after E, before the third ``clk`` edge after it, at which the core
+                       performs the access (the core takes it at the first)
+performed              before the second ``apb_pclk`` edge after that, at which the
+                       bridge's synchronizer shows the acknowledge
+acknowledge seen       before ``apb_pready`` rises
+completing cycle       before the completing edge
+after completion       after the completing edge
+=====================  ==================================================================
+
+An access that no reset met must complete exactly at the edge this plan
+gives, which checks the plan in every trial. Every ``THRESHOLD`` register holds
+a value with its channel in bits 13:10, so no two registers hold the same
+value and none holds 0, which is the read data of a write. In each trial a
+read of one register, or a write of a new value to it, is posted just after
+an ``apb_pclk`` edge. ``apb_presetn`` falls 0.3 ns after the start of the
+access, and in further trials every 4.1 ns (at 21 ns) or 0.95 ns (at 5 ns),
+up to past the completion, with a read and a write at every offset. The
+pulses take turns between short ones that fall and rise between two
+``apb_pclk`` edges (2.35 ns and 1.3 ns) and long ones over two or more (47.3
+ns and 23.7 ns). In the instant of the release a read or a write of another
+``THRESHOLD`` register is posted, and the master starts it in the first cycle
+after the release. The trial then passes when:
+
+- an access that completed before the fall returned the model's value;
+- the access after the release completed without ``pslverr``, a read
+  returning its own register and not the answer of the access that was cut;
+- it completed within eleven ``clk`` and eleven ``apb_pclk`` periods after the
+  bridge left reset (the first edge after the release with ``scan_mode`` high,
+  the second with it low), which is the interface's eight ``clk`` and six
+  ``apb_pclk`` periods to take it plus one whole handshake;
+- read back afterwards, the cut write has taken effect when ``apb_presetn``
+  fell at or after E and not when it fell before, and the other register
+  holds its value.
+
+Each setting adds 8 trials with two pulses back to back, 0.6 to 61.7 ns
+apart, half of them with a write of a third register posted at the first
+release. That register must then hold its old or its new value, and the new
+one if the write completed. Six more per setting let ``rst_n`` fall 0.7 ns
+after, 3.1 ns before or 12.9 ns after ``apb_presetn``, for 3.3 to 90.1 ns. The
+model then returns to its reset values. The access after the release must end
+with ``pslverr`` and read data 0, or act on the reset values, and it may end
+with ``pslverr`` only when it started less than five ``apb_pclk`` cycles after
+``rst_n`` rose. Note that an access that starts inside a short ``rst_n``
+pulse under an APB reset can complete normally, although the interface asks
+for ``pslverr``, because the APB reset clears the bridge's copy of the core's
+reset flag. The run counts such accesses instead of failing them.
+
+The run prints the trials by point and setting, for reads and writes, and
+how many reads after a release returned the cut access's answer. It fails
+unless every point from the setup phase to the completing cycle was met by a
+read and by a write in both settings, and each setting had short, long,
+back-to-back and ``rst_n`` trials and falls after the core took the request.
+
 Running
 -------
 
@@ -365,6 +442,14 @@
 level of the hold. ``netlist/scan_capture_tb.sv`` (``make
 scan-capture-check``) checks on the stitched netlist that a flop behind a
 clock gate whose enable is 0 holds its value through a scan capture edge.
+``netlist/apb_reset_race_tb.sv`` (``make r21-reset-race``) runs the final
+netlist of release 2.1 with sign-off's delays and lets ``apb_presetn`` fall
+0.3 to 2.6 ns ahead of the ``apb_pclk`` edge that takes a read, in 10 ps
+steps. Before each read a write of ``CONFIG`` completes and a core reset puts
+``CONFIG`` back, and ``CONFIG`` must read its reset value afterwards. A request
+that rises on the request registers of the earlier write performs that
+write again, which is what a clock gate enabled by ``take`` allowed. The
+target runs it at the slow and fast corner with ``scan_mode`` at 0 and 1.
 
 The ``saturation`` case is run by ``lodos_fex_tb`` like any other case file,
 but only through ``make bench-saturation``, because it needs 5.65 million
--- a/tb/lodos_fex_tb.sv
+++ b/tb/lodos_fex_tb.sv
@@ -109,9 +109,19 @@
 
   longint clk_count = 0;
   longint cycle_origin = 0;
+  realtime clk_rise_time = 0.0;
+
+  // A part may run the clocks at other periods for a while. The core clock
+  // takes a new period at a falling edge. On the way back to period_ns its
+  // low phase is stretched onto the grid of rising edges at (k + 0.5)
+  // periods that next_clk_edge assumes.
+  real clk_period = 7.142;
+  real clk_period_wanted = 7.142;
+  realtime pclk_half_period = APB_HALF_PERIOD;
 
   always @(posedge clk) begin
     clk_count <= clk_count + 1;
+    clk_rise_time = $realtime;
   end
 
   function automatic longint case_cycle();
@@ -2960,6 +2970,554 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // run apb_reset_taken
+
+  // APB resets that cut an access at every point of its handshake with the
+  // core, in two clock settings where the core answers after the bridge is
+  // out of reset again: scan_mode 1 with clk at 21 ns, and scan_mode 0 with
+  // apb_pclk at 5 ns, faster than clk. The bench sees no internal signal, so
+  // each point is placed from the clock edges. The bridge raises the request
+  // at the edge that samples the access phase, the core takes it at the next
+  // clk edge and performs it two edges later, the acknowledge passes two
+  // apb_pclk flops, and apb_pready rises two edges after that. Every access
+  // that no reset met must complete at the edge this plan gives.
+
+  typedef enum {TP_SETUP, TP_ACCESS, TP_REQUESTED, TP_PERFORMED, TP_ACK_SEEN, TP_COMPLETING,
+                TP_COMPLETED} taken_phase_t;
+  localparam int TAKEN_PHASES = 7;
+  localparam int TAKEN_SETTINGS = 2;
+
+  typedef enum {TK_SHORT, TK_LONG, TK_BACK_TO_BACK, TK_CORE_RESET, TK_TAKEN} taken_kind_t;
+  localparam int TAKEN_KINDS = 5;
+
+  typedef struct {
+    bit write;
+    bit next_write;
+    realtime fall_rel;
+    realtime pulse;
+    realtime gap;
+    realtime pulse2;
+    bit middle;
+    realtime core_rel;
+    realtime core_pulse;
+  } taken_plan_t;
+
+  int taken_setting = 0;
+  int taken_trials = 0;
+  int taken_hangs = 0;
+  int taken_missed_core_resets = 0;
+  int taken_phases[TAKEN_SETTINGS][TAKEN_PHASES][2];
+  int taken_kinds[TAKEN_SETTINGS][TAKEN_KINDS];
+  int taken_cut_answers[TAKEN_SETTINGS];
+  int taken_lost_writes[TAKEN_SETTINGS];
+  int taken_middle_writes[2];
+  real taken_longest_wait[TAKEN_SETTINGS];
+
+  // clock edges at the current periods, apb_pclk counted from an edge at
+  // reference
+  function automatic realtime clk_edge_after(realtime at);
+    return clk_rise_time + clk_period * ($floor((at - clk_rise_time) / clk_period + 1.0e-6) + 1.0);
+  endfunction
+
+  function automatic realtime pclk_edge_after(realtime reference, realtime at);
+    realtime period = 2.0 * pclk_half_period;
+    return reference + period * ($floor((at - reference) / period + 1.0e-6) + 1.0);
+  endfunction
+
+  function automatic int pclk_edges_between(realtime reference, realtime from, realtime to);
+    realtime period = 2.0 * pclk_half_period;
+    return int'($floor((to - reference) / period + 1.0e-6)) - int'($floor((from - reference) / period + 1.0e-6));
+  endfunction
+
+  // A reset edge within 30 ps of a clock edge is moved 50 ps later, so that
+  // no trial depends on the order of events in one time step.
+  function automatic realtime taken_clear(realtime reference, realtime at);
+    repeat (4) begin
+      if (clk_edge_after(at - 0.03) < at + 0.03 || pclk_edge_after(reference, at - 0.03) < at + 0.03) begin
+        at += 0.05;
+      end
+    end
+    return at;
+  endfunction
+
+  // The core clock takes a new period at a falling edge, so give both
+  // clocks a few edges before the next trial.
+  task automatic set_clocks(real core_period, realtime apb_period);
+    clk_period_wanted = core_period;
+    pclk_half_period = apb_period / 2.0;
+    repeat (3) @(posedge clk);
+    repeat (3) @(posedge apb_pclk);
+  endtask
+
+  // THRESHOLD values carry the channel in bits 13:10, so no two registers
+  // hold the same value and none holds 0, the read data of a write
+  function automatic logic [31:0] taken_value(int channel);
+    logic [31:0] value;
+    logic [7:0] addr = 8'(ADDR_THRESHOLD + 4 * channel);
+    do begin
+      value = {18'd0, 4'(channel), 10'($urandom)};
+    end while (value == model.read(addr) || value == '0);
+    return value;
+  endfunction
+
+  task automatic taken_fill();
+    for (int c = 0; c < CHANNELS; c++) begin
+      write_register(8'(ADDR_THRESHOLD + 4 * c), taken_value(c));
+    end
+  endtask
+
+  // after a hang, both resets and the registers written again
+  task automatic taken_restart();
+    taken_hangs++;
+    #(1.1);
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    model.reset();
+    repeat (3) @(posedge apb_pclk);
+    #(0.6 * pclk_half_period);
+    apb_presetn = 1'b1;
+    @(posedge clk);
+    #(0.3 * clk_period);
+    rst_n = 1'b1;
+    repeat (8) @(posedge clk);
+    repeat (10) @(posedge apb_pclk);
+    taken_fill();
+  endtask
+
+  task automatic taken_read_back(logic [7:0] addr, string text, output logic [31:0] value, output bit valid);
+    apb_transfer_t t;
+    apb.transfer(1'b0, addr, '0, t);
+    value = t.rdata;
+    valid = t.done && !t.slverr;
+    if (!valid) begin
+      fail($sformatf("%s: read back of %s: done %b pslverr %b", text, register_name(addr), t.done, t.slverr));
+    end
+  endtask
+
+  // One trial. An access to THRESHOLD register A, a read or a write of a new
+  // value, is posted just after an apb_pclk edge and apb_presetn falls
+  // fall_rel after its start for pulse. With gap set a second pulse follows,
+  // and with middle set a write of register C is posted at the first
+  // release. With core_pulse set, rst_n falls core_rel after apb_presetn. The
+  // access to register B posted at the last release must get its own answer.
+  // Without a core reset, A must then hold its new value exactly when the
+  // fall came at or after the request edge, as the interface's table gives,
+  // and C its old or new value. A core reset takes every register back to
+  // its reset value.
+  task automatic taken_trial(taken_plan_t plan);
+    apb_transfer_t t;
+    apb_transfer_t next;
+    apb_transfer_t middle;
+    apb_transfer_t first;
+    int unsigned ticket = 0;
+    int unsigned next_ticket = 0;
+    int unsigned middle_ticket = 0;
+    int c;
+    int c2;
+    int c3;
+    logic [7:0] addr;
+    logic [7:0] addr2;
+    logic [7:0] addr3;
+    logic [31:0] wdata;
+    logic [31:0] wdata2;
+    logic [31:0] wdata3;
+    logic [31:0] held;
+    logic [31:0] held2;
+    logic [31:0] held3;
+    logic [31:0] answer;
+    logic [31:0] expected;
+    logic [31:0] value;
+    bit valid;
+    realtime period;
+    realtime reference;
+    realtime start;
+    realtime request_edge;
+    realtime taken_edge;
+    realtime service_edge;
+    realtime seen_edge;
+    realtime completing_edge;
+    realtime fall;
+    realtime rise;
+    realtime fall2;
+    realtime rise2;
+    realtime core_fall;
+    realtime core_rise;
+    realtime release_time = 0.0;
+    realtime leave;
+    realtime limit;
+    bit core_met;
+    bit performed;
+    int span;
+    taken_phase_t phase;
+    string text;
+
+    c = taken_trials % CHANNELS;
+    c2 = (c + 1 + (taken_trials / CHANNELS) % (CHANNELS - 1)) % CHANNELS;
+    c3 = (c2 + 1) % CHANNELS == c ? (c2 + 2) % CHANNELS : (c2 + 1) % CHANNELS;
+    addr = 8'(ADDR_THRESHOLD + 4 * c);
+    addr2 = 8'(ADDR_THRESHOLD + 4 * c2);
+    addr3 = 8'(ADDR_THRESHOLD + 4 * c3);
+    held = model.read(addr);
+    held2 = model.read(addr2);
+    held3 = model.read(addr3);
+    wdata = taken_value(c);
+    wdata2 = taken_value(c2);
+    wdata3 = taken_value(c3);
+    answer = plan.write ? '0 : held;
+    core_met = plan.core_pulse > 0.0;
+    period = 2.0 * pclk_half_period;
+    middle.done = 1'b0;
+    middle.timeout = 1'b0;
+
+    // the last handshake has ended, and no clock edge shares a time step
+    // with the request edge or with the performing edge
+    repeat (5) @(posedge clk);
+    forever begin
+      @(posedge apb_pclk);
+      reference = $realtime;
+      request_edge = reference + 2.0 * period;
+      taken_edge = clk_edge_after(request_edge);
+      service_edge = taken_edge + 2.0 * clk_period;
+      seen_edge = pclk_edge_after(reference, pclk_edge_after(reference, service_edge));
+      if (taken_edge - request_edge > 0.05 && pclk_edge_after(reference, service_edge) - service_edge > 0.05
+          && service_edge - (pclk_edge_after(reference, service_edge) - period) > 0.05) begin
+        break;
+      end
+    end
+    start = reference + START_DELAY;
+    completing_edge = seen_edge + 3.0 * period;
+    fall = taken_clear(reference, start + plan.fall_rel);
+    rise = taken_clear(reference, fall + plan.pulse);
+    fall2 = taken_clear(reference, rise + plan.gap);
+    rise2 = taken_clear(reference, fall2 + plan.pulse2);
+    core_fall = taken_clear(reference, fall + plan.core_rel);
+    core_rise = taken_clear(reference, core_fall + plan.core_pulse);
+    if (fall < reference + period + START_DELAY) phase = TP_SETUP;
+    else if (fall < request_edge) phase = TP_ACCESS;
+    else if (fall < service_edge) phase = TP_REQUESTED;
+    else if (fall < seen_edge) phase = TP_PERFORMED;
+    else if (fall < completing_edge - period) phase = TP_ACK_SEEN;
+    else if (fall < completing_edge) phase = TP_COMPLETING;
+    else phase = TP_COMPLETED;
+
+    fork
+      begin
+        #(1.0);
+        ticket = apb.post(plan.write, addr, plan.write ? wdata : '0);
+      end
+      begin
+        #(fall - $realtime);
+        apb_presetn = 1'b0;
+        #(rise - $realtime);
+        apb_presetn = 1'b1;
+        if (plan.gap > 0.0) begin
+          if (plan.middle) begin
+            middle_ticket = apb.post(1'b1, addr3, wdata3);
+          end
+          #(fall2 - $realtime);
+          apb_presetn = 1'b0;
+          #(rise2 - $realtime);
+          apb_presetn = 1'b1;
+        end
+        next_ticket = apb.post(plan.next_write, addr2, plan.next_write ? wdata2 : '0);
+        release_time = $realtime;
+      end
+      begin
+        if (core_met) begin
+          #(core_fall - $realtime);
+          rst_n = 1'b0;
+          model.reset();
+          #(core_rise - $realtime);
+          rst_n = 1'b1;
+        end
+      end
+    join
+    apb.wait_for(ticket, t);
+    if (plan.gap > 0.0 && plan.middle) begin
+      apb.wait_for(middle_ticket, middle);
+    end
+    apb.wait_for(next_ticket, next);
+
+    text = $sformatf("%s, trial %0d: %s of %s, apb_presetn low %0.2f ns from %t (%s)",
+                     taken_setting == 0 ? "clk 21 ns" : "apb_pclk 5 ns", taken_trials, access_kind(plan.write),
+                     register_name(addr), plan.pulse, fall, phase.name());
+    if (plan.gap > 0.0) begin
+      text = {text, $sformatf(" and %0.2f ns from %t", plan.pulse2, fall2)};
+    end
+    if (core_met) begin
+      text = {text, $sformatf(", rst_n low from %t to %t", core_fall, core_rise)};
+    end
+    if (verbose) begin
+      $display("%t %s; request %t, taken %t, performed %t, seen %t, completion %t; next access %t to %t", $realtime,
+               text, request_edge, taken_edge, service_edge, seen_edge, completing_edge, next.start_time,
+               next.end_time);
+    end
+    taken_trials++;
+    if (t.timeout || next.timeout || middle.timeout) begin
+      taken_restart();
+      return;
+    end
+
+    // what the trial met
+    taken_phases[taken_setting][phase][plan.write]++;
+    if (phase == TP_REQUESTED && fall > taken_edge) begin
+      taken_kinds[taken_setting][TK_TAKEN]++;
+    end
+    span = pclk_edges_between(reference, fall, rise);
+    if (span == 0) begin
+      taken_kinds[taken_setting][TK_SHORT]++;
+    end else if (span >= 2) begin
+      taken_kinds[taken_setting][TK_LONG]++;
+    end
+    if (plan.gap > 0.0) begin
+      taken_kinds[taken_setting][TK_BACK_TO_BACK]++;
+    end
+    if (core_met) begin
+      taken_kinds[taken_setting][TK_CORE_RESET]++;
+    end
+
+    // the access that was cut
+    performed = t.done || fall > request_edge;
+    if (t.done) begin
+      if (t.slverr) begin
+        if (!core_met || t.rdata !== '0) begin
+          fail($sformatf("%s: completed with pslverr, read data %h", text, t.rdata));
+        end
+      end else if (!plan.write && t.rdata !== answer) begin
+        fail($sformatf("%s: returned %h, expected %h", text, t.rdata, answer));
+      end
+      if (!core_met && (t.end_time < completing_edge - 0.01 || t.end_time > completing_edge + 0.01)) begin
+        fail($sformatf("%s: completed at %t, planned at %t", text, t.end_time, completing_edge));
+      end
+    end else if (!t.aborted) begin
+      fail($sformatf("%s: neither completed nor abandoned", text));
+    end else if (!core_met && phase == TP_COMPLETED) begin
+      fail($sformatf("%s: abandoned, though planned to complete at %t", text, completing_edge));
+    end
+    if (plan.write && performed && !core_met) begin
+      model.write(addr, wdata);
+    end
+
+    // the first access after the release, unless the write between the
+    // pulses outlived the second one and went first
+    first = middle.done && middle.start_time > rise2 ? middle : next;
+    if (!next.done) begin
+      fail($sformatf("%s: the %s of %s posted at the release was abandoned", text, access_kind(plan.next_write),
+                     register_name(addr2)));
+    end else begin
+      if (first.start_time > release_time + period + START_DELAY + 0.01) begin
+        fail($sformatf("%s: the access posted at the release started only at %t", text, first.start_time));
+      end
+      if (core_met && next.slverr) begin
+        if (next.rdata !== '0 || next.start_time >= core_rise + 5.0 * period) begin
+          fail($sformatf("%s: %s of %s after the release completed with pslverr, read data %h", text,
+                         access_kind(plan.next_write), register_name(addr2), next.rdata));
+        end
+      end else if (next.slverr) begin
+        fail($sformatf("%s: %s of %s after the release completed with pslverr", text, access_kind(plan.next_write),
+                       register_name(addr2)));
+      end else begin
+        // The APB reset clears the bridge's copy of the core reset flag, so an
+        // access that starts in a short rst_n pulse under it can be taken once
+        // the core is out. It must then act on the reset values.
+        if (core_met && next.start_time < core_rise) begin
+          taken_missed_core_resets++;
+        end
+        if (!plan.next_write && next.rdata !== model.read(addr2)) begin
+          if (next.rdata === answer && !t.done) begin
+            taken_cut_answers[taken_setting]++;
+            fail($sformatf("%s: read of %s after the release returned %h, the answer of the cut %s, expected %h",
+                           text, register_name(addr2), next.rdata, access_kind(plan.write), model.read(addr2)));
+          end else begin
+            fail($sformatf("%s: read of %s after the release returned %h, expected %h", text, register_name(addr2),
+                           next.rdata, model.read(addr2)));
+          end
+        end
+        if (plan.next_write) begin
+          model.write(addr2, wdata2);
+        end
+      end
+      if (!core_met) begin
+        // taken within eight clk and six apb_pclk periods of the bridge
+        // leaving reset, then at most a whole handshake
+        leave = pclk_edge_after(reference, release_time);
+        if (!scan_mode) begin
+          leave = pclk_edge_after(reference, leave);
+        end
+        limit = leave + 11.0 * clk_period + 11.0 * period;
+        if (first.end_time > limit) begin
+          fail($sformatf("%s: the access after the release completed at %t, after %t", text, first.end_time, limit));
+        end
+        if ((first.end_time - leave) / period > taken_longest_wait[taken_setting]) begin
+          taken_longest_wait[taken_setting] = (first.end_time - leave) / period;
+        end
+      end
+    end
+
+    // the registers
+    if (core_met && $realtime < core_rise + 4.0 * clk_period + 8.0 * period) begin
+      #(core_rise + 4.0 * clk_period + 8.0 * period - $realtime);
+    end
+    taken_read_back(addr, text, value, valid);
+    if (valid && value !== model.read(addr)) begin
+      if (plan.write && !core_met) begin
+        fail($sformatf("%s: %s reads %h after a write of %h over %h that the core must %s", text,
+                       register_name(addr), value, wdata, held,
+                       performed ? string'("perform once") : string'("never perform")));
+      end else begin
+        fail($sformatf("%s: %s reads %h, expected %h", text, register_name(addr), value, model.read(addr)));
+      end
+      model.write(addr, value);
+    end
+    taken_read_back(addr2, text, value, valid);
+    if (valid && value !== model.read(addr2)) begin
+      if (plan.next_write && value === held2 && !core_met) begin
+        taken_lost_writes[taken_setting]++;
+        fail($sformatf("%s: write of %h to %s after the release completed but %s still reads %h", text, wdata2,
+                       register_name(addr2), register_name(addr2), value));
+      end else begin
+        fail($sformatf("%s: %s reads %h, expected %h", text, register_name(addr2), value, model.read(addr2)));
+      end
+      model.write(addr2, value);
+    end
+    if (plan.gap > 0.0 && plan.middle) begin
+      taken_read_back(addr3, text, value, valid);
+      expected = middle.done && !middle.slverr ? wdata3 : value === wdata3 ? wdata3 : held3;
+      if (middle.done && middle.slverr) begin
+        fail($sformatf("%s: write of %s between the pulses completed with pslverr", text, register_name(addr3)));
+      end
+      if (valid && value !== expected) begin
+        fail($sformatf("%s: %s reads %h after a write of %h over %h between the pulses (%s)", text,
+                       register_name(addr3), value, wdata3, held3,
+                       middle.done ? string'("completed") : string'("cut")));
+      end
+      if (valid) begin
+        taken_middle_writes[value === wdata3]++;
+        model.write(addr3, value);
+      end
+    end
+  endtask
+
+  task automatic test_apb_reset_taken();
+    taken_plan_t plans[$];
+    realtime sweep_end[TAKEN_SETTINGS] = '{212.0, 62.0};
+    realtime sweep_step[TAKEN_SETTINGS] = '{4.1, 0.95};
+    realtime short_pulse[TAKEN_SETTINGS] = '{2.35, 1.3};
+    realtime long_pulse[TAKEN_SETTINGS] = '{47.3, 23.7};
+    realtime gaps[TAKEN_SETTINGS][4] = '{'{0.9, 7.3, 23.1, 61.7}, '{0.6, 3.1, 8.9, 17.3}};
+    realtime pair_first[TAKEN_SETTINGS] = '{44.7, 11.9};
+    realtime pair_step[TAKEN_SETTINGS] = '{17.3, 5.3};
+    realtime core_falls[TAKEN_SETTINGS][6] = '{'{47.9, 71.3, 95.9, 128.3, 151.1, 176.9},
+                                               '{12.3, 17.9, 24.1, 31.7, 38.3, 46.9}};
+    realtime core_rel[3] = '{0.7, -3.1, 12.9};
+    realtime core_pulses[TAKEN_SETTINGS][3] = '{'{3.3, 30.7, 90.1}, '{3.3, 12.1, 40.3}};
+    string phase_names[TAKEN_PHASES] = '{"setup phase", "access phase", "request up", "performed",
+                                         "acknowledge seen", "completing cycle", "after completion"};
+    string kind_names[TAKEN_KINDS] = '{"short pulses", "long pulses", "back-to-back", "with rst_n",
+                                       "after the core took it"};
+    int offsets;
+    int missing = 0;
+
+    power_up_reset();
+    model.reset();
+    taken_trials = 0;
+    taken_hangs = 0;
+    taken_missed_core_resets = 0;
+    for (int s = 0; s < TAKEN_SETTINGS; s++) begin
+      foreach (taken_phases[s][p]) begin
+        taken_phases[s][p] = '{0, 0};
+      end
+      foreach (taken_kinds[s][k]) begin
+        taken_kinds[s][k] = 0;
+      end
+      taken_cut_answers[s] = 0;
+      taken_lost_writes[s] = 0;
+      taken_longest_wait[s] = 0.0;
+    end
+    taken_middle_writes = '{0, 0};
+
+    for (int setting = 0; setting < TAKEN_SETTINGS; setting++) begin
+      taken_setting = setting;
+      scan_mode = setting == 0;
+      if (setting == 0) begin
+        set_clocks(21.0, 2.0 * APB_HALF_PERIOD);
+      end else begin
+        set_clocks(7.142, 5.0);
+      end
+      taken_fill();
+
+      // single pulses over the whole access, reads and writes at each point
+      plans.delete();
+      offsets = 0;
+      for (realtime offset = 0.3; offset < sweep_end[setting]; offset += sweep_step[setting]) begin
+        plans.push_back('{1'b0, 1'(offsets % 2), offset, offsets % 2 ? long_pulse[setting] : short_pulse[setting],
+                          0.0, 0.0, 1'b0, 0.0, 0.0});
+        plans.push_back('{1'b1, 1'((offsets + 1) % 2), offset,
+                          offsets % 2 ? short_pulse[setting] : long_pulse[setting], 0.0, 0.0, 1'b0, 0.0, 0.0});
+        offsets++;
+      end
+
+      // back-to-back pulses, half of them with a write posted in between
+      for (int i = 0; i < 8; i++) begin
+        plans.push_back('{1'(i % 2), 1'((i / 2) % 2), pair_first[setting] + i * pair_step[setting],
+                          short_pulse[setting], gaps[setting][i % 4],
+                          i % 3 == 2 ? long_pulse[setting] : short_pulse[setting], 1'((i / 4) % 2), 0.0, 0.0});
+      end
+
+      // rst_n with the APB reset
+      for (int i = 0; i < 6; i++) begin
+        plans.push_back('{1'(i % 2), 1'((i / 2) % 2), core_falls[setting][i],
+                          i % 2 ? long_pulse[setting] : short_pulse[setting], 0.0, 0.0, 1'b0, core_rel[i % 3],
+                          core_pulses[setting][i % 3]});
+      end
+
+      foreach (plans[i]) begin
+        taken_trial(plans[i]);
+      end
+    end
+
+    set_clocks(period_ns, 2.0 * APB_HALF_PERIOD);
+    scan_mode = 1'b0;
+    steps(4);
+
+    $display("%0d trials, APB resets by the point of the access they met, reads / writes:", taken_trials);
+    $display("  %-24s %-16s %s", "", "clk 21 ns", "apb_pclk 5 ns");
+    for (int p = 0; p < TAKEN_PHASES; p++) begin
+      $display("  %-24s %4d / %-9d %4d / %0d", phase_names[p], taken_phases[0][p][0], taken_phases[0][p][1],
+               taken_phases[1][p][0], taken_phases[1][p][1]);
+      for (int s = 0; s < TAKEN_SETTINGS; s++) begin
+        if (p != TP_COMPLETED && (taken_phases[s][p][0] == 0 || taken_phases[s][p][1] == 0)) begin
+          missing++;
+        end
+      end
+    end
+    for (int k = 0; k < TAKEN_KINDS; k++) begin
+      $display("  %-24s %4d %11s %4d", kind_names[k], taken_kinds[0][k], "", taken_kinds[1][k]);
+      for (int s = 0; s < TAKEN_SETTINGS; s++) begin
+        missing += taken_kinds[s][k] == 0;
+      end
+    end
+    $display("  reads after the release with the cut access's answer: %0d and %0d", taken_cut_answers[0],
+             taken_cut_answers[1]);
+    $display("  writes after the release that completed without effect: %0d and %0d", taken_lost_writes[0],
+             taken_lost_writes[1]);
+    $display("  the access after the release completed %0.1f and %0.1f apb_pclk periods after the bridge left reset",
+             taken_longest_wait[0], taken_longest_wait[1]);
+    $display("  writes between back-to-back pulses: %0d kept the old value, %0d took the new one",
+             taken_middle_writes[0], taken_middle_writes[1]);
+    $display("  accesses started in an rst_n pulse under an APB reset and completed normally: %0d",
+             taken_missed_core_resets);
+    if (missing > 0) begin
+      fail_summary($sformatf("apb_reset_taken: %0d points of an access or kinds of reset never met", missing));
+    end
+    if (taken_hangs > 0) begin
+      fail_summary($sformatf("apb_reset_taken: %0d trials hung", taken_hangs));
+    end
+    check_configuration();
+    check_read(ADDR_IDENT);
+  endtask
+
+  // ---------------------------------------------------------------------
   // run apb_start
 
   // The bridge's refused flag is set at the apb_pclk edge that samples an
@@ -3162,14 +3720,27 @@
       pulse_offers[c] = 0;
     end
 
+    clk_period = period_ns;
+    clk_period_wanted = period_ns;
     fork
-      forever #(period_ns / 2.0) clk = ~clk;
+      forever begin
+        #(clk_period / 2.0);
+        clk = 1'b1;
+        #(clk_period / 2.0);
+        clk = 1'b0;
+        if (clk_period_wanted != clk_period) begin
+          clk_period = clk_period_wanted;
+          if (clk_period == period_ns) begin
+            #(period_ns * $ceil($realtime / period_ns - 1.0e-6) - $realtime);
+          end
+        end
+      end
       begin
         #(APB_PHASE);
         forever begin
-          #(APB_HALF_PERIOD + apb_stretch());
+          #(pclk_half_period + apb_stretch());
           apb_pclk = 1'b1;
-          #(APB_HALF_PERIOD);
+          #(pclk_half_period);
           apb_pclk = 1'b0;
         end
       end
@@ -3197,6 +3768,7 @@
         "apb_start": test_apb_start();
         "apb_reset": test_apb_reset();
         "apb_core_reset": test_apb_core_reset();
+        "apb_reset_taken": test_apb_reset_taken();
         default: fail_summary($sformatf("unknown run '%s'", parts[i]));
       endcase
     end
--- /dev/null
+++ b/tb/netlist/apb_reset_race_tb.sv
@@ -0,0 +1,180 @@
+// Routed netlist with SDF: APB resets that fall just ahead of the apb_pclk
+// edge that takes an access, swept in small steps
+module apb_reset_race_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam real CLK_HALF = 3.571;
+  localparam real APB_PERIOD = 20.0;
+  localparam real APB_FIRST = 10.0;
+  localparam real DRIVE = 2.0;
+  localparam logic [7:0] IDENT = 8'h00;
+  localparam logic [7:0] CONFIG = 8'h04;
+  localparam logic [31:0] CONFIG_RESET = 32'h0000_0424;
+
+  logic clk = 1'b0;
+  logic apb_pclk = 1'b0;
+  logic rst_n = 1'b0;
+  logic apb_presetn = 1'b0;
+  logic scan_mode = 1'b0;
+  logic apb_psel = 1'b0;
+  logic apb_penable = 1'b0;
+  logic apb_pwrite = 1'b0;
+  logic [7:0] apb_paddr = '0;
+  logic [31:0] apb_pwdata = '0;
+  wire [31:0] apb_prdata;
+  wire apb_pready;
+  wire apb_pslverr;
+  wire [63:0] hit_data;
+  wire hit_valid;
+  wire [7:0] scan_out;
+
+  lodos_fex dut (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .smp_data    (192'b0),
+    .smp_valid   (1'b0),
+    .ts_sync     (1'b0),
+    .hit_data    (hit_data),
+    .hit_valid   (hit_valid),
+    .hit_ready   (1'b1),
+    .apb_pclk    (apb_pclk),
+    .apb_presetn (apb_presetn),
+    .apb_psel    (apb_psel),
+    .apb_penable (apb_penable),
+    .apb_pwrite  (apb_pwrite),
+    .apb_paddr   (apb_paddr),
+    .apb_pwdata  (apb_pwdata),
+    .apb_prdata  (apb_prdata),
+    .apb_pready  (apb_pready),
+    .apb_pslverr (apb_pslverr),
+    .scan_en     (1'b0),
+    .scan_mode   (scan_mode),
+    .scan_in     (8'b0),
+    .scan_out    (scan_out)
+  );
+
+  initial begin
+    #0.5;
+    forever #(CLK_HALF) clk = ~clk;
+  end
+
+  // apb_pclk rises at APB_FIRST + n * APB_PERIOD
+  initial begin
+    #(APB_FIRST - APB_PERIOD / 2.0);
+    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
+  end
+
+  task automatic after_edge();
+    @(posedge apb_pclk);
+    #(DRIVE);
+  endtask
+
+  // outcome: 0 completed, 1 abandoned, 2 timed out
+  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                        output int outcome, output logic [31:0] read_data, output logic error);
+    int waited = 0;
+    outcome = 2;
+    read_data = 'x;
+    error = 1'bx;
+    after_edge();
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    after_edge();
+    apb_penable = 1'b1;
+    forever begin
+      @(posedge apb_pclk);
+      if (apb_presetn !== 1'b1) begin
+        outcome = 1;
+        break;
+      end
+      if (apb_pready === 1'b1) begin
+        outcome = 0;
+        read_data = apb_prdata;
+        error = apb_pslverr;
+        break;
+      end
+      if (++waited > 200) break;
+    end
+    #(DRIVE);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+  endtask
+
+  // A write of CONFIG completes, a core reset puts CONFIG back, and a read
+  // of IDENT follows. The APB reset falls `lead` ns ahead of the edge that
+  // takes that read. CONFIG must then read its reset value: a request
+  // raised on the registers of the earlier write would perform it again.
+  int failures = 0;
+
+  task automatic trial(int index, real lead);
+    int outcome;
+    logic [31:0] read_data;
+    logic error;
+    logic [31:0] value;
+    value = {21'b0, 3'd3, 2'b0, 6'(5 + index % 30)};
+
+    access(1'b1, CONFIG, value, outcome, read_data, error);
+    if (outcome != 0 || error !== 1'b0) begin
+      $display("%t BENCH FAIL the write of CONFIG ended with outcome %0d, pslverr %b", $realtime, outcome, error);
+      failures++;
+    end
+    repeat (3) @(posedge apb_pclk);
+    #1.3 rst_n = 1'b0;
+    #40.0 rst_n = 1'b1;
+    repeat (12) @(posedge apb_pclk);
+
+    fork
+      begin
+        @(posedge apb_pclk);
+        #(2.0 * APB_PERIOD - lead);
+        apb_presetn = 1'b0;
+        #50.0 apb_presetn = 1'b1;
+      end
+    join_none
+    access(1'b0, IDENT, 32'h0, outcome, read_data, error);
+    wait (apb_presetn === 1'b1);
+    repeat (12) @(posedge apb_pclk);
+
+    access(1'b0, CONFIG, 32'h0, outcome, read_data, error);
+    if (outcome != 0 || error !== 1'b0 || read_data !== CONFIG_RESET) begin
+      $display("%t BENCH FAIL reset %0.3f ns ahead of the taking edge: CONFIG reads %08h with pslverr %b, not %08h%s",
+               $realtime, lead, read_data, error, CONFIG_RESET,
+               read_data === value ? " (the earlier write was performed again)" : "");
+      failures++;
+    end
+  endtask
+
+  real from_ns = 0.3;
+  real to_ns = 2.6;
+  real step_ns = 0.01;
+  int trials = 0;
+
+  initial begin
+    void'($value$plusargs("scan_mode=%d", scan_mode));
+    void'($value$plusargs("from_ns=%f", from_ns));
+    void'($value$plusargs("to_ns=%f", to_ns));
+    void'($value$plusargs("step_ns=%f", step_ns));
+    #100.0;
+    rst_n = 1'b1;
+    apb_presetn = 1'b1;
+    repeat (10) @(posedge apb_pclk);
+    for (real lead = from_ns; lead <= to_ns + 1e-6; lead += step_ns) begin
+      trial(trials++, lead);
+    end
+    $display("apb_reset_race: scan_mode %0d, %0d trials, resets %0.2f to %0.2f ns ahead of the taking edge, %0d failed",
+             scan_mode, trials, from_ns, to_ns, failures);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
