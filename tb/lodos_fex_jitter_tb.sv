// Counter clear against a strobe-error burst, for the synchronizer jitter runs.
// A write of STROBE_ERRORS must clear the counter exactly once. The burst
// starts after the latest clk edge at which the core can take the request, so
// a register file that served the held request a second time would clear
// part of the burst and read back short.
module lodos_fex_jitter_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam realtime APB_HALF_PERIOD = 10.0;
  localparam realtime APB_PHASE = 4.321;
  localparam int TRIALS = 48;
  localparam int BURST_CYCLES = 16;
  localparam int BURST_ERRORS = 12;
  localparam int PRINT_LIMIT = 20;

  string test_name = "";
  real period_ns = 7.142;
  real drive_delay = 1.4;
  real watchdog_us = 200.0;
  int unsigned seed = 1;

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

  lodos_fex_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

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

  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  function automatic realtime next_clk_edge(realtime after);
    return period_ns * ($floor(after / period_ns - 0.5) + 1.5);
  endfunction

  task automatic steps(int count);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  // Both resets fall before the first clock edge and are released once the
  // synchronizers have been clocked.
  task automatic power_up_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb.check_enable = 1'b1;
    repeat (8) @(posedge apb_pclk);
    #(2.0);
    apb_presetn = 1'b1;
    steps(1);
    rst_n = 1'b1;
    steps(20);
  endtask

  task automatic check_strobe_errors(logic [15:0] expected, string when);
    apb_transfer_t t;
    apb.transfer(1'b0, ADDR_STROBE_ERRORS, '0, t);
    if (t.slverr !== 1'b0 || t.rdata !== {16'b0, expected}) begin
      fail($sformatf("read of STROBE_ERRORS %s: pslverr %b, expected %h, observed %h", when, t.slverr,
                     {16'b0, expected}, t.rdata));
    end
  endtask

  // Run clear_burst. A write posted just after an apb_pclk edge raises its
  // request two edges later at the soonest (P0). The core takes it at the
  // third clk edge after P0, or the fourth if its synchronizer resolves late,
  // so a burst driven after the fourth edge reaches the counter only after
  // the clear. Sixteen valid cycles from rest are four accepted strobes and
  // twelve errors.
  task automatic test_clear_burst();
    apb_transfer_t t;
    int unsigned ticket;
    realtime request_edge;
    realtime latest_service;
    realtime burst_start;

    power_up_reset();
    smp_valid = 1'b1;
    steps(BURST_CYCLES);
    smp_valid = 1'b0;
    steps(10);
    check_strobe_errors(16'(BURST_ERRORS), "after a burst at rest");

    for (int trial = 0; trial < TRIALS; trial++) begin
      steps(4 + $urandom % 7);
      @(posedge apb_pclk);
      request_edge = $realtime + 4.0 * APB_HALF_PERIOD;
      latest_service = next_clk_edge(request_edge) + 3.0 * period_ns;
      #(1.0);
      ticket = apb.post(1'b1, ADDR_STROBE_ERRORS, $urandom);

      #(latest_service + drive_delay - $realtime);
      burst_start = $realtime;
      smp_valid = 1'b1;
      steps(BURST_CYCLES);
      smp_valid = 1'b0;

      apb.wait_for(ticket, t);
      if (t.slverr !== 1'b0) begin
        fail($sformatf("clear of STROBE_ERRORS in trial %0d ended with pslverr", trial));
      end
      if (t.setup_time + 2.0 * APB_HALF_PERIOD - request_edge > 0.01
          || request_edge - t.setup_time - 2.0 * APB_HALF_PERIOD > 0.01) begin
        fail($sformatf("trial %0d: setup phase sampled at %t, request edge taken as %t", trial, t.setup_time,
                       request_edge));
      end
      steps(10);
      check_strobe_errors(16'(BURST_ERRORS), $sformatf("in trial %0d, burst from %t", trial, burst_start));
    end
    $display("%0d trials of a STROBE_ERRORS clear against a %0d-cycle burst", TRIALS, BURST_CYCLES);
  endtask

  task automatic finish_run();
    int total = errors + apb.errors;
    $display("run %s: %0d clk cycles, %0d APB transfers, longest APB wait %0d cycles, %0d errors", test_name,
             clk_count, apb.completed, apb.longest_wait, total);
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
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    drive_delay = 0.2 * period_ns;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(APB_PHASE);
        forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    case (test_name)
      "clear_burst": test_clear_burst();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
