// Strobe spacing around core resets, with the RTL's own assertions on
module strobe_spacing_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PCLK_HALF_PERIOD = 10.0;
  localparam realtime EDGE_MARGIN = 0.2;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int STEADY_CYCLES = 1000;
  localparam int RANDOM_CYCLES = 100000;
  localparam int RANDOM_PHASE_CYCLES = 5000;

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 6.25;
  real drive_delay;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic ts_sync = 1'b0;
  logic [63:0] hit_data;
  logic hit_valid;
  logic hit_ready = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'h00),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // reference of the capture unit
  // A strobe is due at an edge that finds smp_valid high and the core out of
  // reset, when no strobe came since the last core reset or the last one is
  // four or more edges back. Edges are numbered from 1, and a strobe is
  // named after the edge that set it.
  longint edge_count = 0;
  realtime edge_time = 0.0;
  longint rise_edge = -1;
  longint last_strobe = -1;
  longint previous_strobe = -1;
  longint low_edges = 0;
  bit strobe_due = 1'b0;
  bit reset_in_cycle = 1'b0;
  longint strobe_edges[$];

  longint strobes = 0;
  longint core_resets = 0;
  longint unseen_resets = 0;
  longint close_strobes = 0;
  longint resets_with_close_strobe = 0;
  int expected_close = -1;

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    reset_in_cycle = 1'b0;
    if (dut.core_rst_n !== 1'b1) begin
      low_edges++;
    end
    strobe_due = smp_valid === 1'b1 && dut.core_rst_n === 1'b1 && (last_strobe < 0 || edge_count - last_strobe >= 4);
  end

  always @(negedge dut.core_rst_n) begin
    last_strobe = -1;
    reset_in_cycle = 1'b1;
  end

  always @(posedge dut.core_rst_n) begin
    rise_edge = edge_count;
  end

  // The strobe is read in the middle of its cycle. A core reset that fell
  // since the edge may have cleared it, so that cycle is not judged.
  always @(negedge clk) begin
    if (edge_count > 0 && !reset_in_cycle) begin
      if (dut.sample_strobe !== strobe_due) begin
        fail($sformatf("sample_strobe %b at edge %0d, the reference expects %b (last strobe since reset at edge %0d)",
                       dut.sample_strobe, edge_count, strobe_due, last_strobe));
      end
      if (dut.sample_strobe === 1'b1) begin
        strobes++;
        if (previous_strobe >= 0 && edge_count - previous_strobe < 4) begin
          close_strobes++;
        end
        last_strobe = edge_count;
        previous_strobe = edge_count;
        strobe_edges.push_back(edge_count);
      end
    end
  end

  // stimulus helpers
  // Inputs change drive_delay after a rising edge of clk.
  task automatic next_cycle(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic power_up(bit mode);
    scan_mode = mode;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    next_cycle(10);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    next_cycle(10);
  endtask

  // first strobe set at an edge after the given one
  function automatic longint strobe_after(longint edge_number);
    foreach (strobe_edges[i]) begin
      if (strobe_edges[i] > edge_number) begin
        return strobe_edges[i];
      end
    end
    return -1;
  endfunction

  function automatic longint strobe_before(longint edge_number);
    longint found = -1;
    foreach (strobe_edges[i]) begin
      if (strobe_edges[i] <= edge_number) begin
        found = strobe_edges[i];
      end
    end
    return found;
  endfunction

  // Resets
  // A trial sends one strobe at edge k, holds smp_valid high from then on,
  // and lets rst_n fall at fall_at periods after edge k + cycles_after
  // (fall_at above 0.2 when cycles_after is 0). The first strobe after the
  // pulse must come at the first edge after the core leaves reset, and the
  // next one four edges later.
  task automatic reset_trial(int cycles_after, real fall_at, realtime length, bit between_edges);
    longint strobe_edge;
    realtime strobe_time;
    longint edges_low_before;
    longint first;
    longint second;

    smp_valid = 1'b0;
    next_cycle(8);
    smp_valid = 1'b1;
    next_cycle();
    strobe_edge = edge_count;
    strobe_time = edge_time;

    #(strobe_time + (cycles_after + fall_at) * period_ns - $realtime);
    edges_low_before = low_edges;
    rst_n = 1'b0;
    core_resets++;
    #(length);
    rst_n = 1'b1;
    wait (dut.core_rst_n === 1'b1);
    if (low_edges == edges_low_before) begin
      unseen_resets++;
    end
    if (between_edges && low_edges != edges_low_before) begin
      fail($sformatf("the pulse of %.3f ns at %.2f periods after edge %0d met a clk edge", length, fall_at,
                     strobe_edge + cycles_after));
    end
    if (!between_edges && low_edges == edges_low_before) begin
      fail($sformatf("the pulse of %.3f ns at %.2f periods after edge %0d met no clk edge", length, fall_at,
                     strobe_edge + cycles_after));
    end

    next_cycle(8);
    smp_valid = 1'b0;
    next_cycle();

    if (strobe_before(strobe_edge) != strobe_edge && cycles_after > 0) begin
      fail($sformatf("no strobe at edge %0d before the pulse", strobe_edge));
    end
    first = strobe_after(rise_edge);
    second = strobe_after(first);
    if (first != rise_edge + 1) begin
      fail($sformatf("first strobe after the core reset left at edge %0d came at edge %0d", rise_edge, first));
    end
    if (second != first + 4) begin
      fail($sformatf("strobe after edge %0d came at edge %0d, expected four edges later", first, second));
    end
    if (between_edges && scan_mode && cycles_after > 0 && first != strobe_edge + cycles_after + 1) begin
      fail($sformatf("strobe after the pulse at edge %0d, %0d edges after the one before it, expected %0d",
                     first, first - strobe_edge, cycles_after + 1));
    end
  endtask

  // pulses that fall and rise between the same two edges
  task automatic short_reset(int cycles_after);
    real falls[3] = '{0.1, 0.4, 0.7};
    power_up(1'b1);
    expected_close = cycles_after < 3 ? 6 : 0;
    foreach (falls[i]) begin
      reset_trial(cycles_after, falls[i], 1.0, 1'b1);
      reset_trial(cycles_after, falls[i], (0.9 - falls[i]) * period_ns, 1'b1);
    end
  endtask

  // Pulses across exactly one edge with scan_mode at 1. After a pulse that
  // falls in the cycle after a strobe, the next strobe comes three edges
  // after that one.
  task automatic one_edge_reset();
    power_up(1'b1);
    expected_close = 3;
    for (int cycles_after = 1; cycles_after < 4; cycles_after++) begin
      reset_trial(cycles_after, 0.6, 0.7 * period_ns, 1'b0);
      reset_trial(cycles_after, 0.3, 1.2 * period_ns, 1'b0);
      reset_trial(cycles_after, 0.8, 0.5 * period_ns, 1'b0);
    end
  endtask

  // pulses across two or more edges with scan_mode at 1
  task automatic long_reset();
    power_up(1'b1);
    for (int cycles_after = 0; cycles_after < 4; cycles_after++) begin
      reset_trial(cycles_after, 0.6, 1.7 * period_ns, 1'b0);
      reset_trial(cycles_after, 0.3, 3.0 * period_ns, 1'b0);
      reset_trial(cycles_after, 0.45, 25.0 * period_ns, 1'b0);
    end
  endtask

  // With scan_mode at 0 the synchronizer holds the core in reset for two
  // edges after rst_n rises, so even a short pulse spans edges.
  task automatic functional_reset();
    power_up(1'b0);
    for (int cycles_after = 0; cycles_after < 4; cycles_after++) begin
      reset_trial(cycles_after, 0.4, 1.0, 1'b0);
      reset_trial(cycles_after, 0.6, 0.7 * period_ns, 1'b0);
      reset_trial(cycles_after, 0.3, 3.0 * period_ns, 1'b0);
    end
  endtask

  // smp_valid held high in both modes, no reset
  task automatic steady();
    longint first;
    power_up(1'b0);
    for (int mode = 0; mode < 2; mode++) begin
      scan_mode = mode[0];
      next_cycle(8);
      first = strobes;
      smp_valid = 1'b1;
      next_cycle(STEADY_CYCLES);
      smp_valid = 1'b0;
      next_cycle();
      if (strobes - first < STEADY_CYCLES / 4 - 1) begin
        fail($sformatf("scan_mode %0d: %0d strobes in %0d cycles of smp_valid", mode, strobes - first, STEADY_CYCLES));
      end
    end
  endtask

  // Random smp_valid and resets. Each phase picks the mode and the density
  // of smp_valid. A pulse falls clear of both clk edges and either rises
  // before the next rising edge or lasts 1 to 20 periods.
  task automatic random_run();
    int density;
    longint phase_end;
    real fall_at;
    realtime length;
    power_up(1'b1);
    while (edge_count < RANDOM_CYCLES) begin
      scan_mode = $urandom_range(0, 2) != 0;
      density = $urandom_range(25, 100);
      phase_end = edge_count + RANDOM_PHASE_CYCLES;
      fork
        while (edge_count < phase_end) begin
          smp_valid = $urandom_range(1, 100) <= density;
          smp_data = {6{$urandom}};
          next_cycle();
        end
        while (edge_count < phase_end - 40) begin
          repeat ($urandom_range(5, 120)) @(posedge clk);
          if ($urandom_range(0, 1) == 0) begin
            fall_at = 0.05 + 0.4 * $urandom_range(0, 1000) / 1000.0;
          end else begin
            fall_at = 0.55 + 0.35 * $urandom_range(0, 1000) / 1000.0;
          end
          #(fall_at * period_ns);
          if ($urandom_range(0, 1) == 0) begin
            length = 0.3 + ((1.0 - fall_at) * period_ns - EDGE_MARGIN - 0.3) * $urandom_range(0, 1000) / 1000.0;
          end else begin
            length = period_ns * $urandom_range(1, 20);
          end
          core_reset_pulse(length);
        end
      join
      smp_valid = 1'b0;
      next_cycle(6);
    end
    if (resets_with_close_strobe == 0) begin
      fail("no strobe came within three edges of one before a reset");
    end
  endtask

  task automatic core_reset_pulse(realtime length);
    longint edges_low_before = low_edges;
    longint close_before = close_strobes;
    rst_n = 1'b0;
    core_resets++;
    #(length);
    rst_n = 1'b1;
    wait (dut.core_rst_n === 1'b1);
    if (low_edges == edges_low_before) begin
      unseen_resets++;
    end
    next_cycle(4);
    if (close_strobes != close_before) begin
      resets_with_close_strobe++;
    end
  endtask

  // run
  task automatic finish_run();
    $display("run %s seed %0d: %0d clk cycles", test_name, seed, edge_count);
    $display("exercised: strobes %0d, core resets %0d (%0d between two edges), strobes within three edges of one before a reset %0d",
             strobes, core_resets, unseen_resets, close_strobes);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    drive_delay = 0.2 * period_ns;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(PCLK_HALF_PERIOD) apb_pclk = ~apb_pclk;
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    case (test_name)
      "short_reset_gap2": short_reset(1);
      "short_reset_gap3": short_reset(2);
      "short_reset_gap4": short_reset(3);
      "one_edge_reset": one_edge_reset();
      "long_reset": long_reset();
      "functional_reset": functional_reset();
      "steady": steady();
      "random": random_run();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (expected_close >= 0 && close_strobes != expected_close) begin
      fail($sformatf("%0d strobes within three edges of one before a reset, expected %0d", close_strobes,
                     expected_close));
    end
    finish_run();
  end

endmodule
