// APB accesses held or posted again across an APB reset
module lodos_fex_apb_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam int PRINT_LIMIT = 20;
  localparam realtime PCLK_PHASE = 4.321;
  localparam realtime DRIVE_DELAY = 2.0;
  localparam int HOLD_TIMEOUT_CYCLES = 400;
  localparam int CLEAR_BURST_CYCLES = 16;
  localparam int CLEAR_BURST_ERRORS = 12;

  // run settings
  string test_name = "hold";
  int scan_level = 1;
  real watchdog_us = 2000.0;
  int unsigned seed = 1;

  real clk_period = 21.0;
  real pclk_period = 20.0;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic ts_sync = 1'b0;
  logic hit_ready = 1'b1;
  logic [63:0] hit_data;
  logic hit_valid;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  lodos_fex dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ts_sync     (ts_sync),
    .hit_data    (hit_data),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Ordinary accesses go through the bench's master. The access under test
  // is driven here, because that master drops its access when apb_presetn
  // falls, and a master that holds it is what this bench is about.
  logic master_psel;
  logic master_penable;
  logic master_pwrite;
  logic [7:0] master_paddr;
  logic [31:0] master_pwdata;

  lodos_fex_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (master_psel),
    .apb_penable (master_penable),
    .apb_pwrite  (master_pwrite),
    .apb_paddr   (master_paddr),
    .apb_pwdata  (master_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  bit own_bus = 1'b0;
  logic own_psel = 1'b0;
  logic own_penable = 1'b0;
  logic own_pwrite = 1'b0;
  logic [7:0] own_paddr = '0;
  logic [31:0] own_pwdata = '0;

  assign apb_psel = own_bus ? own_psel : master_psel;
  assign apb_penable = own_bus ? own_penable : master_penable;
  assign apb_pwrite = own_bus ? own_pwrite : master_pwrite;
  assign apb_paddr = own_bus ? own_paddr : master_paddr;
  assign apb_pwdata = own_bus ? own_pwdata : master_pwdata;

  // error reporting
  int errors = 0;
  int printed = 0;

  function automatic void fail(string message);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("%t ERROR %s", $realtime, message);
    end else if (printed == PRINT_LIMIT) begin
      $display("%t ERROR further errors are counted but not printed", $realtime);
    end
    printed++;
  endfunction

  // Clock edges
  // Both clocks run at fixed periods from time 0, so every edge is known in
  // advance and the stimulus of a trial is the same whatever the design does.
  function automatic realtime clk_edge_after(realtime at);
    realtime first = clk_period / 2.0;
    return first + clk_period * ($floor((at - first) / clk_period + 1.0e-6) + 1.0);
  endfunction

  function automatic realtime pclk_edge_after(realtime at);
    realtime first = PCLK_PHASE + pclk_period / 2.0;
    return first + pclk_period * ($floor((at - first) / pclk_period + 1.0e-6) + 1.0);
  endfunction

  function automatic bit near_edge(realtime at, realtime margin);
    return clk_edge_after(at - margin) < at + margin || pclk_edge_after(at - margin) < at + margin;
  endfunction

  // A reset edge within 30 ps of a clock edge is moved 50 ps later, so that
  // no trial depends on the order of events in one time step.
  function automatic realtime clear_of_edges(realtime at);
    repeat (4) begin
      if (near_edge(at, 0.03)) begin
        at += 0.05;
      end
    end
    return at;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // Protocol monitor
  // Sampled at the rising edge, ahead of the design's nonblocking updates,
  // as an APB master does.
  bit monitor_on = 1'b0;
  bit previous_pready = 1'b0;
  int completions = 0;

  always @(posedge apb_pclk) begin
    if (monitor_on) begin
      if (apb_presetn !== 1'b1) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
          fail($sformatf("pready %b pslverr %b prdata %h while apb_presetn is low", apb_pready, apb_pslverr,
                         apb_prdata));
        end
      end else if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("pready %b pslverr %b unknown", apb_pready, apb_pslverr));
      end else if (apb_pready === 1'b1) begin
        completions++;
        if (!(apb_psel && apb_penable)) begin
          fail("pready high outside an access phase");
        end
        if (previous_pready) begin
          fail("pready high at two edges in a row");
        end
        if (apb_pslverr === 1'b1 && apb_prdata !== '0) begin
          fail($sformatf("prdata %h with pslverr", apb_prdata));
        end
      end else if (apb_pslverr !== 1'b0 || apb_prdata !== '0) begin
        fail($sformatf("pslverr %b prdata %h without pready", apb_pslverr, apb_prdata));
      end
    end
    previous_pready = apb_pready === 1'b1;
  end

  // Power-up
  // Both resets fall 1 ps in, before any clock edge. A two-state start sees no
  // falling edge behind them, so they are released once and asserted again,
  // as the main testbench does.
  task automatic power_up_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #(0.3 * pclk_period);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #(0.3 * pclk_period);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge apb_pclk);
    #(0.3 * pclk_period);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (8) @(posedge apb_pclk);
    monitor_on = 1'b1;
  endtask

  // Register access through the master
  register_model model = new();

  task automatic read_register(logic [7:0] addr, string text, output logic [31:0] data, output bit valid);
    apb_transfer_t t;
    apb.transfer(1'b0, addr, '0, t);
    data = t.rdata;
    valid = t.done && !t.slverr;
    if (!valid) begin
      fail($sformatf("%s: read of %s: done %b pslverr %b", text, register_name(addr), t.done, t.slverr));
    end
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b1, addr, data, t);
    if (!t.done || t.slverr) begin
      fail($sformatf("write of %h to %s: done %b pslverr %b", data, register_name(addr), t.done, t.slverr));
    end else begin
      model.write(addr, data);
    end
  endtask

  task automatic check_register(logic [7:0] addr, string text);
    logic [31:0] value;
    bit valid;
    read_register(addr, text, value, valid);
    if (valid && value !== model.read(addr)) begin
      fail($sformatf("%s: %s reads %h, expected %h", text, register_name(addr), value, model.read(addr)));
      if (addr == ADDR_STROBE_ERRORS) begin
        model.strobe_errors = value[15:0];
      end else if (addr >= ADDR_THRESHOLD && addr < ADDR_DROPS) begin
        model.write(addr, value);
      end
    end
  endtask

  // THRESHOLD values carry the channel in bits 13:10, so no two registers
  // hold the same value
  function automatic logic [31:0] threshold_value(int channel);
    logic [31:0] value;
    logic [7:0] addr = 8'(ADDR_THRESHOLD + 4 * channel);
    do begin
      value = {18'd0, 4'(channel), 10'($urandom)};
    end while (value == model.read(addr));
    return value;
  endfunction

  task automatic fill_thresholds();
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(8'(ADDR_THRESHOLD + 4 * c), threshold_value(c));
    end
  endtask

  // Strobe errors
  // smp_valid is high from the first edge given to the last, both counted.
  // After four quiet cycles the first strobe is accepted and then three of
  // every four are rejected, and each rejection is counted one edge later.
  function automatic int burst_errors(int cycles);
    return cycles - (cycles + 3) / 4;
  endfunction

  task automatic strobe_burst(realtime first_edge, realtime last_edge);
    wait_until(first_edge - 0.8 * clk_period);
    smp_valid = 1'b1;
    wait_until(last_edge + 0.2 * clk_period);
    smp_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // trials

  // The access starts just after an apb_pclk edge R, and its access phase is
  // sampled at E, two edges later. The bridge raises the request at E, the
  // core takes it at the next clk edge and performs it two clk edges later
  // (P1). The acknowledge passes two apb_pclk flops, and apb_pready rises two
  // edges after that for the completing edge. A control trial without a reset
  // checks this plan for every kind of access.
  typedef enum {HP_ACCESS, HP_REQUESTED, HP_PERFORMED, HP_ACK_SEEN, HP_COMPLETING, HP_COMPLETED} hold_point_t;
  localparam int HOLD_POINTS = 6;

  typedef enum {HK_CLEAR, HK_COUNT_READ, HK_WRITE, HK_READ, HK_REFUSED_WRITE, HK_REFUSED_READ} hold_kind_t;
  localparam int HOLD_KINDS = 6;

  typedef struct {
    hold_kind_t kind;
    realtime fall_rel;
    realtime pulse;
  } hold_plan_t;

  bit repost = 1'b0;
  realtime slot_length;
  realtime slot_origin;
  int trial_count = 0;
  int skipped = 0;
  int hangs = 0;
  int point_count[HOLD_POINTS][HOLD_KINDS];
  int counting_clears[HOLD_POINTS];
  int cleared_between = 0;
  real longest_wait = 0.0;
  int short_pulses = 0;
  int long_pulses = 0;

  function automatic string kind_text(hold_kind_t kind);
    case (kind)
      HK_CLEAR: return "clear";
      HK_COUNT_READ: return "count_read";
      HK_WRITE: return "write";
      HK_READ: return "read";
      HK_REFUSED_WRITE: return "refused_write";
      default: return "refused_read";
    endcase
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic string point_text(hold_point_t point);
    case (point)
      HP_ACCESS: return "access_phase";
      HP_REQUESTED: return "request_up";
      HP_PERFORMED: return "performed";
      HP_ACK_SEEN: return "ack_seen";
      HP_COMPLETING: return "completing";
      default: return "completed";
    endcase
  endfunction

  // after a hang, both resets and the registers written again
  task automatic restart();
    hangs++;
    own_bus = 1'b0;
    smp_valid = 1'b0;
    #(1.1);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    model.reset();
    repeat (3) @(posedge apb_pclk);
    #(0.3 * pclk_period);
    apb_presetn = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    repeat (8) @(posedge apb_pclk);
    fill_thresholds();
  endtask

  realtime presetn_fall_time = -1.0;

  always @(negedge apb_presetn) begin
    presetn_fall_time = $realtime;
  end

  // The access under test, from its setup phase to its completion. In the
  // hold run the access phase stays up through the APB reset. In the repost
  // run the master drops it at its first drive point in reset and starts it
  // again at its first drive point after the release, as the main bench's
  // master does.
  task automatic own_access(bit write, logic [7:0] addr, logic [31:0] wdata, realtime start, realtime rise,
                            output realtime end_time, output logic [31:0] rdata, output logic slverr,
                            output bit done);
    int waited = 0;
    realtime attempt;
    done = 1'b0;
    end_time = -1.0;
    rdata = '0;
    slverr = 1'b0;
    wait_until(start);
    own_bus = 1'b1;
    forever begin
      attempt = $realtime;
      own_psel = 1'b1;
      own_penable = 1'b0;
      own_pwrite = write;
      own_paddr = addr;
      own_pwdata = write ? wdata : $urandom;
      @(posedge apb_pclk);
      #(DRIVE_DELAY);
      own_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (apb_presetn === 1'b1 && apb_pready === 1'b1) begin
          done = 1'b1;
          end_time = $realtime;
          rdata = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        if (repost && (apb_presetn !== 1'b1 || presetn_fall_time >= attempt)) begin
          break;
        end
        waited++;
        if (waited > HOLD_TIMEOUT_CYCLES) begin
          break;
        end
      end
      if (done || waited > HOLD_TIMEOUT_CYCLES) begin
        break;
      end
      #(DRIVE_DELAY);
      own_psel = 1'b0;
      own_penable = 1'b0;
      wait_until(rise);
      wait_until(pclk_edge_after(rise - DRIVE_DELAY) + DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    own_psel = 1'b0;
    own_penable = 1'b0;
    own_pwrite = 1'b0;
    own_paddr = '0;
    own_pwdata = '0;
    own_bus = 1'b0;
  endtask

  task automatic hold_trial(hold_plan_t plan, bit control);
    realtime slot_start;
    realtime reference;
    realtime request_edge;
    realtime taken_edge;
    realtime service_edge;
    realtime seen_edge;
    realtime completing_edge;
    realtime fall;
    realtime rise;
    realtime leave;
    realtime earliest_second;
    realtime first_strobe;
    realtime last_strobe;
    realtime end_time;
    realtime limit;
    hold_point_t point;
    int channel;
    int strobes;
    int errors_between;
    int completions_before;
    bit write;
    bit refused;
    bit done;
    bit valid;
    logic [7:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] count_before;
    logic [31:0] expected;
    logic [31:0] value;
    logic slverr;
    string text;
    string count_text;

    slot_start = slot_origin + trial_count * slot_length;
    if ($realtime > slot_start) begin
      fail($sformatf("trial %0d starts %0.3f ns after its slot", trial_count, $realtime - slot_start));
    end
    wait_until(slot_start);
    channel = trial_count % CHANNELS;
    case (plan.kind)
      HK_CLEAR, HK_COUNT_READ: addr = ADDR_STROBE_ERRORS;
      HK_WRITE, HK_READ: addr = 8'(ADDR_THRESHOLD + 4 * channel);
      HK_REFUSED_WRITE: addr = trial_count % 2 ? ADDR_IDENT : ADDR_STATUS;
      default: addr = 8'(8'h14 + 4 * (trial_count % 11));
    endcase
    write = plan.kind inside {HK_CLEAR, HK_WRITE, HK_REFUSED_WRITE};
    refused = plan.kind inside {HK_REFUSED_WRITE, HK_REFUSED_READ};
    wdata = plan.kind == HK_WRITE ? threshold_value(channel) : $urandom;

    // the count before the trial, read with the bus otherwise idle
    read_register(ADDR_STROBE_ERRORS, $sformatf("trial %0d", trial_count), count_before, valid);
    if (valid && count_before !== model.read(ADDR_STROBE_ERRORS)) begin
      fail($sformatf("trial %0d: STROBE_ERRORS reads %h before the trial, expected %h", trial_count, count_before,
                     model.read(ADDR_STROBE_ERRORS)));
      model.strobe_errors = count_before[15:0];
    end

    // the plan, with no clock edge sharing a time step with the request or
    // with the performing edge
    if ($realtime > slot_start + 24.0 * pclk_period) begin
      fail($sformatf("trial %0d: the read before the trial ended only %0.3f ns into the slot", trial_count,
                     $realtime - slot_start));
    end
    wait_until(slot_start + 24.0 * pclk_period);
    reference = pclk_edge_after($realtime);
    forever begin
      request_edge = reference + 2.0 * pclk_period;
      taken_edge = clk_edge_after(request_edge);
      service_edge = taken_edge + 2.0 * clk_period;
      if (taken_edge - request_edge > 0.3 && pclk_edge_after(service_edge - 0.3) > service_edge + 0.3) begin
        break;
      end
      reference += pclk_period;
    end
    seen_edge = pclk_edge_after(pclk_edge_after(service_edge));
    completing_edge = seen_edge + 3.0 * pclk_period;
    if (control) begin
      fall = completing_edge + 40.0 * pclk_period;
      rise = fall;
    end else begin
      fall = clear_of_edges(reference + plan.fall_rel);
      rise = clear_of_edges(fall + plan.pulse);
    end
    if (fall < request_edge) point = HP_ACCESS;
    else if (fall < service_edge) point = HP_REQUESTED;
    else if (fall < seen_edge) point = HP_PERFORMED;
    else if (fall < completing_edge - pclk_period) point = HP_ACK_SEEN;
    else if (fall < completing_edge) point = HP_COMPLETING;
    else point = HP_COMPLETED;
    if (!control && (point == HP_COMPLETED || fall < reference + pclk_period + DRIVE_DELAY + 0.3)) begin
      skipped++;
      trial_count++;
      return;
    end

    // The bridge leaves reset at the first edge after the release with
    // scan_mode high and at the second with it low. The interface lets it
    // take the held access from there on, and the core then performs it at
    // the third clk edge at the soonest, so the strobe errors counted before
    // that edge and after the first performance lie between the two.
    leave = pclk_edge_after(rise);
    if (!scan_mode) begin
      leave = pclk_edge_after(leave);
    end
    earliest_second = clk_edge_after(leave) + 2.0 * clk_period;
    first_strobe = clk_edge_after(service_edge);
    last_strobe = earliest_second - 2.0 * clk_period;
    strobes = control ? 0 : int'($floor((last_strobe - first_strobe) / clk_period + 1.0e-6)) + 1;
    if (strobes < 0) begin
      strobes = 0;
    end
    errors_between = burst_errors(strobes);

    text = $sformatf("scan_mode %0d, trial %0d: %s of %s", scan_level, trial_count, kind_text(plan.kind),
                     register_name(addr));
    if (control) begin
      text = {text, " without a reset"};
    end else begin
      text = {text, $sformatf(", apb_presetn low %0.2f ns from %0.2f ns after E (%s)", rise - fall,
                              fall - request_edge, point_text(point))};
    end
    completions_before = completions;

    fork
      own_access(write, addr, wdata, reference + DRIVE_DELAY, rise, end_time, rdata, slverr, done);
      begin
        if (!control) begin
          wait_until(fall);
          apb_presetn = 1'b0;
          wait_until(rise);
          apb_presetn = 1'b1;
        end
      end
      begin
        if (strobes > 0) begin
          strobe_burst(first_strobe, last_strobe);
        end
      end
    join
    trial_count++;

    if (!done) begin
      fail($sformatf("%s: no completion in %0d cycles", text, HOLD_TIMEOUT_CYCLES));
      restart();
      return;
    end

    // the access completes once, at its planned edge without a reset, and
    // within the interface's wait after the bridge leaves reset otherwise
    if (completions - completions_before != 1) begin
      fail($sformatf("%s: %0d completions, expected one", text, completions - completions_before));
    end
    if (control) begin
      if (end_time < completing_edge - 0.01 || end_time > completing_edge + 0.01) begin
        fail($sformatf("%s: completed at %t, planned at %t", text, end_time, completing_edge));
      end
    end else begin
      limit = leave + 11.0 * clk_period + 11.0 * pclk_period;
      if (end_time < rise) begin
        fail($sformatf("%s: completed at %t, before the release", text, end_time));
      end else if (end_time > limit) begin
        fail($sformatf("%s: completed at %t, after %t", text, end_time, limit));
      end
      if ((end_time - leave) / pclk_period > longest_wait) begin
        longest_wait = (end_time - leave) / pclk_period;
      end
      point_count[point][plan.kind]++;
      if (pclk_edge_after(fall) > rise) begin
        short_pulses++;
      end else if (pclk_edge_after(pclk_edge_after(fall)) < rise) begin
        long_pulses++;
      end
    end

    // the answer
    if (slverr !== refused) begin
      fail($sformatf("%s: pslverr %b, expected %b", text, slverr, refused));
    end
    model.strobe_errors += 16'(errors_between);
    if (!write && !refused) begin
      expected = model.read(addr);
      if (rdata !== expected) begin
        fail($sformatf("%s: returned %h, expected %h", text, rdata, expected));
      end
    end else if (refused && rdata !== '0) begin
      fail($sformatf("%s: returned %h with pslverr", text, rdata));
    end

    // the effect
    count_text = "-";
    case (plan.kind)
      HK_CLEAR: begin
        // the second performance clears what was counted since the first
        repeat (5) @(posedge clk);
        #(0.2 * clk_period);
        first_strobe = clk_edge_after($realtime);
        strobe_burst(first_strobe, first_strobe + (CLEAR_BURST_CYCLES - 1) * clk_period);
        repeat (5) @(posedge clk);
        read_register(ADDR_STROBE_ERRORS, text, value, valid);
        count_text = $sformatf("%0d", value);
        if (valid && value !== CLEAR_BURST_ERRORS) begin
          fail($sformatf("%s: STROBE_ERRORS reads %0d after a %0d-cycle burst, expected %0d (%0d counted between the two performances)",
                         text, value, CLEAR_BURST_CYCLES, CLEAR_BURST_ERRORS, errors_between));
        end
        model.strobe_errors = value[15:0];
        if (!control) begin
          counting_clears[point] += errors_between > 0;
          cleared_between += errors_between;
        end
      end
      HK_WRITE: begin
        model.write(addr, wdata);
        check_register(addr, text);
        check_register(8'(ADDR_THRESHOLD + 4 * ((channel + 1) % CHANNELS)), text);
      end
      HK_REFUSED_WRITE: begin
        check_register(addr, text);
      end
      default: begin
      end
    endcase

    $display("TRIAL %s scan_mode=%0d trial=%0d %s %s fall=%0.2f pulse=%0.2f strobes=%0d leave=%0.2f completed=%0.2f pslverr=%b rdata=%h count=%s",
             test_name, scan_level, trial_count - 1, kind_text(plan.kind), control ? "control" : point_text(point),
             control ? 0.0 : fall - request_edge, control ? 0.0 : rise - fall, strobes,
             control ? 0.0 : leave - rise, control ? 0.0 : (end_time - leave) / pclk_period, slverr, rdata,
             count_text);
  endtask

  task automatic run_hold();
    hold_plan_t plans[$];
    realtime sweep_end = scan_level ? 214.0 : 64.0;
    realtime sweep_step = scan_level ? 4.1 : 0.95;
    realtime pulses[3];
    string point_names[HOLD_POINTS] = '{"access phase", "request up", "performed", "acknowledge seen",
                                        "completing cycle", "after completion"};
    int offsets = 0;
    int missing = 0;

    // short pulses fall and rise between two apb_pclk edges, long ones span
    // two or more
    if (scan_level) begin
      pulses = '{2.35, 47.3, 107.9};
    end else begin
      pulses = '{1.3, 23.7, 61.3};
    end

    power_up_reset();
    fill_thresholds();
    slot_length = scan_level ? 2500.0 : 1000.0;
    slot_origin = $realtime + 100.0;

    for (int k = 0; k < HOLD_KINDS; k++) begin
      hold_trial('{hold_kind_t'(k), 0.0, 0.0}, 1'b1);
    end
    for (realtime offset = pclk_period + DRIVE_DELAY + 0.3; offset < sweep_end; offset += sweep_step) begin
      for (int k = 0; k < HOLD_KINDS; k++) begin
        plans.push_back('{hold_kind_t'(k), offset, pulses[(offsets + k) % 3]});
      end
      offsets++;
    end
    foreach (plans[i]) begin
      hold_trial(plans[i], 1'b0);
    end

    $display("%0d trials at scan_mode %0d (clk %0.3f ns, apb_pclk %0.1f ns), %0d past the completion skipped, by the point apb_presetn fell:",
             trial_count - skipped, scan_level, clk_period, pclk_period, skipped);
    $display("  %s clear  count  write  read  refused-w  refused-r", padded("", 20));
    for (int p = 0; p < HOLD_POINTS - 1; p++) begin
      $display("  %s %5d  %5d  %5d  %4d  %9d  %9d", padded(point_names[p], 20), point_count[p][0], point_count[p][1],
               point_count[p][2], point_count[p][3], point_count[p][4], point_count[p][5]);
      for (int k = 0; k < HOLD_KINDS; k++) begin
        missing += point_count[p][k] == 0;
      end
      if (p != HP_ACCESS && counting_clears[p] == 0) begin
        missing++;
      end
    end
    $display("  clears with strobe errors between the two performances: %0d, %0d, %0d and %0d from request up on",
             counting_clears[HP_REQUESTED], counting_clears[HP_PERFORMED], counting_clears[HP_ACK_SEEN],
             counting_clears[HP_COMPLETING]);
    $display("  strobe errors cleared by a second performance: %0d", cleared_between);
    $display("  short pulses %0d, long pulses %0d", short_pulses, long_pulses);
    $display("  the access completed at most %0.1f apb_pclk periods after the bridge left reset", longest_wait);
    if (missing > 0) begin
      fail($sformatf("%0d pairs of point and access, or points without a counting clear, never met", missing));
    end
    if (short_pulses == 0 || long_pulses == 0) begin
      fail("short or long pulses never met");
    end
    if (hangs > 0) begin
      fail($sformatf("%0d trials hung", hangs));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(8'(ADDR_THRESHOLD + 4 * c), "end of run");
    end
    check_register(ADDR_IDENT, "end of run");
  endtask

  // run selection and watchdog
  task automatic finish_run();
    int total;
    total = errors + apb.errors;
    $display("run %s at scan_mode %0d: %0d trials, %0d APB transfers, %0d errors", test_name, scan_level,
             trial_count - skipped, apb.completed, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("scan_mode=%d", scan_level));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    scan_mode = scan_level != 0;
    clk_period = scan_level ? 21.0 : 7.142;
    pclk_period = scan_level ? 20.0 : 5.0;
    for (int p = 0; p < HOLD_POINTS; p++) begin
      counting_clears[p] = 0;
      for (int k = 0; k < HOLD_KINDS; k++) begin
        point_count[p][k] = 0;
      end
    end

    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        #(clk_period / 2.0);
        clk = 1'b0;
      end
      begin
        #(PCLK_PHASE);
        forever begin
          #(pclk_period / 2.0);
          apb_pclk = 1'b1;
          #(pclk_period / 2.0);
          apb_pclk = 1'b0;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "hold": repost = 1'b0;
      "repost": repost = 1'b1;
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
        finish_run();
      end
    endcase
    run_hold();
    finish_run();
  end

endmodule
