// Short scan-mode core resets against the pack stage and the strobe history
module reset_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PCLK_HALF_PERIOD = 10.0;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_PRINTED = 20;
  localparam int WINDOW = 36;
  localparam int FRACTION = 4;
  localparam int BASELINE = 100;
  localparam int PROBE_CHANNEL = 5;
  localparam int FIRST_PULSE = 24;
  localparam int TRAFFIC_SPACING = 40;
  localparam int SHAPE_LENGTH = 8;
  localparam int SHAPE[SHAPE_LENGTH] = '{700, 2200, 1800, 1200, 700, 350, 150, 60};

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_SPARSE} ready_mode_t;

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 6.25;
  real drive_delay;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic ts_sync = 1'b0;
  logic [63:0] hit_data;
  logic hit_valid;
  logic hit_ready = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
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
    if (errors <= MAX_PRINTED) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  // counts for the exercised line
  int trials = 0;
  int pulses_between_edges = 0;
  int records_cleared = 0;
  int records_checked = 0;
  int stale_records = 0;
  int held_cycles = 0;
  int held_under_full = 0;
  int early_strobes = 0;
  int fifo_at_pulse = 0;

  // sample bus
  // smp_valid comes every fourth cycle. A channel's pulse starts with the
  // sample after its request, on a flat baseline of its own.
  ready_mode_t ready_mode = READY_HIGH;
  longint cycle_count = 0;
  int rhythm = 0;
  bit restart_rhythm = 1'b0;
  bit traffic = 1'b0;
  int traffic_count = 0;
  int shape_position[16];
  bit [15:0] pulse_request = '0;
  bit [15:0] start_mask = '0;

  function automatic int channel_baseline(int channel);
    return BASELINE + 8 * channel;
  endfunction

  always begin
    @(posedge clk);
    #(drive_delay);
    cycle_count++;

    if (restart_rhythm) begin
      rhythm = 0;
      restart_rhythm = 1'b0;
    end else begin
      rhythm = (rhythm + 1) % 4;
    end
    smp_valid = (rhythm == 0);
    if (smp_valid) begin
      if (traffic) begin
        if (traffic_count == 0) begin
          pulse_request = ~(16'd1 << PROBE_CHANNEL);
        end
        traffic_count = (traffic_count + 1) % TRAFFIC_SPACING;
      end
      start_mask = pulse_request;
      pulse_request = '0;
      for (int c = 0; c < 16; c++) begin
        if (start_mask[c]) begin
          shape_position[c] = 0;
        end
        if (shape_position[c] < SHAPE_LENGTH) begin
          smp_data[12*c +: 12] = 12'(channel_baseline(c) + SHAPE[shape_position[c]]);
          shape_position[c]++;
        end else begin
          smp_data[12*c +: 12] = 12'(channel_baseline(c));
        end
      end
    end

    case (ready_mode)
      READY_HIGH: hit_ready = 1'b1;
      READY_LOW: hit_ready = 1'b0;
      READY_TOGGLE: hit_ready = ~hit_ready;
      READY_SPARSE: hit_ready = (cycle_count % 16 == 0);
    endcase
  end

  // accepted samples and the windows sent since the last core reset
  // With scan_mode at 1 the core is out of reset at every edge that finds
  // rst_n high, and a strobe is accepted four or more edges after the last one.
  typedef struct {
    int channel;
    int start;
    bit taken;
    bit known;
    logic [63:0] value;
  } pulse_t;

  logic [191:0] samples[$];
  pulse_t pulses[$];
  logic [63:0] lost_records[$];
  longint edge_count = 0;
  longint last_accept = -1;
  longint low_edges = 0;
  realtime edge_time = 0.0;

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    if (rst_n !== 1'b1) begin
      low_edges++;
    end else if (smp_valid === 1'b1 && (last_accept < 0 || edge_count - last_accept >= 4)) begin
      last_accept = edge_count;
      samples.push_back(smp_data);
      for (int c = 0; c < 16; c++) begin
        if (start_mask[c]) begin
          pulses.push_back('{channel: c, start: samples.size() - 1, taken: 1'b0, known: 1'b0, value: '0});
        end
      end
    end
  end

  // reference record of a window, as the extractor pipeline defines it, with
  // ts_base at 0 and no retrigger
  function automatic logic [63:0] reference_record(int channel, int start);
    int first = start - 8;
    int value[WINDOW + 8];
    int baseline = 0;
    int raw_sum = 0;
    int raw_peak = 0;
    int threshold;
    int charge;
    int crossing = -1;
    int lower;
    int upper;
    int coarse;
    int fine = 0;

    for (int r = 0; r < WINDOW + 8; r++) begin
      value[r] = int'(samples[first + r][12*channel +: 12]);
    end
    for (int r = 0; r < 8; r++) begin
      baseline += value[r];
    end
    baseline = baseline >>> 3;
    for (int r = 8; r < WINDOW + 8; r++) begin
      raw_sum += value[r];
      raw_peak = value[r] > raw_peak ? value[r] : raw_peak;
    end
    threshold = baseline + ((FRACTION * (raw_peak - baseline)) >>> 3);
    charge = raw_sum - WINDOW * baseline;
    for (int k = WINDOW - 1; k >= 0; k--) begin
      if (value[k + 8] > threshold) begin
        crossing = k;
      end
    end

    lower = crossing > 0 ? value[crossing + 7] : value[7];
    upper = crossing >= 0 ? value[crossing + 8] : value[8];
    coarse = first + 7 + (crossing > 0 ? crossing : 0);
    if (crossing >= 0 && lower <= threshold) begin
      fine = ((threshold - lower) * 256) / (upper - lower);
    end
    return {4'(channel), 20'(coarse), 8'(fine), 19'(charge), 1'b0, 12'(baseline)};
  endfunction

  function automatic bit window_complete(int index);
    return samples.size() > pulses[index].start + WINDOW;
  endfunction

  function automatic logic [63:0] expected_record(int index);
    if (!pulses[index].known) begin
      pulses[index].value = reference_record(pulses[index].channel, pulses[index].start);
      pulses[index].known = 1'b1;
    end
    return pulses[index].value;
  endfunction

  // A core reset loses every record not yet taken, and the windows sent
  // before it can give none afterwards.
  bit reset_since_sample = 1'b0;

  always @(negedge rst_n) begin
    reset_since_sample = 1'b1;
    last_accept = -1;
    foreach (pulses[i]) begin
      if (!pulses[i].taken && window_complete(i)) begin
        lost_records.push_back(expected_record(i));
      end
    end
    pulses.delete();
    samples.delete();
  end

  // hit port
  // The port is read in the middle of the cycle, and a record counts as taken
  // at the next edge unless a core reset fell in between.
  bit offered = 1'b0;
  logic [63:0] offered_data;
  bit waiting = 1'b0;
  logic [63:0] waiting_data;
  longint records_taken = 0;

  function automatic void take(logic [63:0] data);
    records_taken++;
    foreach (pulses[i]) begin
      if (!pulses[i].taken && window_complete(i) && expected_record(i) == data) begin
        pulses[i].taken = 1'b1;
        records_checked++;
        return;
      end
    end
    foreach (lost_records[i]) begin
      if (lost_records[i] == data) begin
        stale_records++;
        fail($sformatf("stale record %h (channel %0d, coarse time %0d) from before the last core reset", data,
                       data[63:60], data[59:40]));
        return;
      end
    end
    fail($sformatf("record %h (channel %0d, coarse time %0d) matches no window sent since the last core reset",
                   data, data[63:60], data[59:40]));
  endfunction

  always @(negedge clk) begin
    if (waiting && !reset_since_sample && hit_valid === 1'b1 && hit_data !== waiting_data) begin
      fail($sformatf("hit_data changed from %h to %h while hit_ready was 0", waiting_data, hit_data));
    end
    offered = hit_valid === 1'b1 && hit_ready === 1'b1;
    offered_data = hit_data;
    waiting = hit_valid === 1'b1 && hit_ready === 1'b0;
    waiting_data = hit_data;
    reset_since_sample = 1'b0;
    if (dut.u_record_packer.pack_full === 1'b1 && dut.stall_packer === 1'b1) begin
      held_cycles++;
      if (dut.fifo_full === 1'b1) begin
        held_under_full++;
      end
    end
  end

  always @(posedge clk) begin
    if (offered && !reset_since_sample) begin
      take(offered_data);
    end
    offered = 1'b0;
  end

  // stimulus helpers
  task automatic next_cycle(int count = 1);
    repeat (count) @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_samples(int count);
    while (samples.size() < count) begin
      next_cycle();
    end
  endtask

  // The resets start high and fall, so that registers behind a closed clock
  // gate see the edge of their asynchronous reset.
  task automatic power_up();
    scan_mode = 1'b1;
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    next_cycle(10);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    next_cycle(4);
  endtask

  // A pulse of rst_n that falls at the given time. hit_valid must be 0 from
  // the fall until after the release.
  task automatic core_pulse(realtime fall_time, realtime length, bit between_edges);
    longint edges_low_before;
    #(fall_time - $realtime);
    if (dut.u_record_packer.pack_full === 1'b1) begin
      records_cleared++;
    end
    if (int'(dut.fifo_count) > fifo_at_pulse) begin
      fifo_at_pulse = int'(dut.fifo_count);
    end
    edges_low_before = low_edges;
    rst_n = 1'b0;
    #0.01;
    if (hit_valid !== 1'b0) begin
      fail("hit_valid not 0 after rst_n fell");
    end
    #(length - 0.01);
    if (hit_valid !== 1'b0) begin
      fail("hit_valid not 0 while rst_n was low");
    end
    rst_n = 1'b1;
    if (low_edges == edges_low_before) begin
      pulses_between_edges++;
    end
    if (between_edges && low_edges != edges_low_before) begin
      fail($sformatf("the pulse of %.3f ns met a clk edge", length));
    end
    if (!between_edges && low_edges == edges_low_before) begin
      fail($sformatf("the pulse of %.3f ns met no clk edge", length));
    end
  endtask

  // one window on the probe channel after the reset, then a quiet port; every
  // window sent since the reset must have given its record
  task automatic probe();
    int quiet = 0;
    longint taken_before;
    ready_mode = READY_HIGH;
    traffic = 1'b0;
    wait_samples(FIRST_PULSE);
    pulse_request[PROBE_CHANNEL] = 1'b1;
    next_cycle(4 * (WINDOW + 8));
    while (quiet < 300) begin
      taken_before = records_taken;
      next_cycle();
      quiet = records_taken == taken_before ? quiet + 1 : 0;
    end
    foreach (pulses[i]) begin
      if (!pulses[i].taken) begin
        fail($sformatf("no record for the window of channel %0d at sample %0d", pulses[i].channel, pulses[i].start));
      end
    end
    if (pulses.size() == 0) begin
      fail("no window sent since the last core reset");
    end
  endtask

  // A pulse on every channel but the probe's at the same sample. The queue
  // takes all 15, so the extractor works without a break and the slot of
  // each following window can hold a record in the pack stage.
  task automatic burst();
    wait_samples(FIRST_PULSE);
    pulse_request = ~(16'd1 << PROBE_CHANNEL);
  endtask

  // Waits for a record that reaches the pack stage in a stalled cycle and
  // returns the edge at which it arrived. The stage's state of a cycle is read
  // just after its edge, from registers.
  task automatic find_held(output realtime arrival, output bit found);
    bit previous_full = 1'b0;
    found = 1'b0;
    repeat (40000) begin
      @(posedge clk);
      arrival = $realtime;
      #0.05;
      if (dut.u_record_packer.pack_full === 1'b1 && !previous_full && dut.stall_packer === 1'b1) begin
        found = 1'b1;
        return;
      end
      previous_full = dut.u_record_packer.pack_full === 1'b1;
    end
    fail("no record was held in the pack stage by a stall");
  endtask

  // Trial: a record held in the pack stage, and rst_n falling fall_ns into
  // the cycle that starts offset edges after its arrival. The record held
  // across an edge stands in the cycle after its arrival (offset 1).
  task automatic held_trial(int offset, real fall_ns, real length_ns, ready_mode_t mode, bit fill = 1'b0,
                            bit between_edges = 1'b1, bit pulse = 1'b1);
    realtime arrival;
    bit found;
    int cleared_before;
    trials++;
    ready_mode = mode;
    if (fill) begin
      ready_mode = READY_LOW;
      wait_samples(FIRST_PULSE);
      traffic = 1'b1;
      traffic_count = 0;
      wait (dut.fifo_full === 1'b1);
      ready_mode = READY_SPARSE;
    end else begin
      burst();
    end
    find_held(arrival, found);
    traffic = 1'b0;
    pulse_request = '0;
    if (found && pulse) begin
      cleared_before = records_cleared;
      core_pulse(arrival + offset * period_ns + fall_ns, length_ns, between_edges);
      if (offset == 1 && records_cleared == cleared_before) begin
        fail("no record stood in the pack stage when rst_n fell");
      end
    end
    ready_mode = READY_HIGH;
    if (!pulse) begin
      next_cycle(400);
    end
    probe();
  endtask

  // Trial: a strobe accepted at edge s, rst_n falling fall_ns into the cycle
  // that starts gap edges later, and the source starting its rhythm afresh
  // with a sample at the next edge.
  task automatic strobe_trial(int gap, real fall_ns, real length_ns);
    longint accepted;
    trials++;
    wait_samples(FIRST_PULSE);
    do begin
      @(posedge clk);
      #0.05;
    end while (last_accept != edge_count);
    accepted = edge_count;
    while (edge_count < accepted + gap) begin
      @(posedge clk);
      #0.05;
    end
    restart_rhythm = 1'b1;
    core_pulse(edge_time + fall_ns, length_ns, 1'b1);
    @(posedge clk);
    #0.05;
    if (last_accept == edge_count) begin
      early_strobes++;
    end else begin
      fail("the sample at the first edge after the reset was not accepted");
    end
    probe();
  endtask

  // cases
  task automatic run_case();
    real start = 0.1 * period_ns;
    real third = period_ns / 3.0;
    case (test_name)
      "held_start": begin
        held_trial(1, start, 1.0, READY_HIGH);
        held_trial(1, start, 2.0, READY_HIGH);
        held_trial(1, start, 1.5, READY_HIGH);
      end
      "held_third": begin
        held_trial(1, 2.1, 1.3, READY_HIGH);
        held_trial(1, third, 1.0, READY_HIGH);
        held_trial(1, third, 2.0, READY_HIGH);
      end
      "held_toggle": begin
        held_trial(1, start, 1.0, READY_TOGGLE);
        held_trial(1, third, 2.0, READY_TOGGLE);
        held_trial(1, start, 2.0, READY_TOGGLE);
        held_trial(1, third, 1.0, READY_TOGGLE);
      end
      "held_ready_low": begin
        held_trial(1, start, 1.0, READY_LOW);
        held_trial(1, third, 2.0, READY_LOW);
        held_trial(1, start, 2.0, READY_LOW);
        held_trial(1, third, 1.0, READY_LOW);
      end
      "held_full": begin
        held_trial(1, start, 1.0, READY_SPARSE, 1'b1);
        held_trial(1, third, 2.0, READY_SPARSE, 1'b1);
      end
      "cycle_sweep": begin
        for (int offset = 0; offset < 4; offset++) begin
          if (offset != 1) begin
            held_trial(offset, start, 1.0, READY_HIGH);
            held_trial(offset, start, 2.0, READY_TOGGLE);
            held_trial(offset, third, 1.0, READY_LOW);
            held_trial(offset, third, 2.0, READY_HIGH);
          end
        end
      end
      "long_reset": begin
        held_trial(1, start, 1.7 * period_ns, READY_HIGH, 1'b0, 1'b0);
        held_trial(1, third, 3.0 * period_ns, READY_TOGGLE, 1'b0, 1'b0);
        held_trial(1, start, 25.0 * period_ns, READY_LOW, 1'b0, 1'b0);
      end
      "no_pulse": begin
        held_trial(1, start, 1.0, READY_HIGH, 1'b0, 1'b1, 1'b0);
        held_trial(1, start, 1.0, READY_TOGGLE, 1'b0, 1'b1, 1'b0);
        held_trial(1, start, 1.0, READY_LOW, 1'b0, 1'b1, 1'b0);
      end
      "strobe_restart": begin
        strobe_trial(1, start, 1.0);
        strobe_trial(2, third, 1.0);
        strobe_trial(1, third, 2.0);
        strobe_trial(2, start, 2.0);
      end
      "strobe_four": begin
        strobe_trial(3, start, 1.0);
        strobe_trial(3, third, 2.0);
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d clk cycles", test_name, seed, edge_count);
    $display("exercised: trials %0d, pulses between edges %0d, records cleared in the pack stage %0d, records checked %0d, stale records %0d, held cycles %0d (under the full flag %0d), most FIFO records at a pulse %0d, early strobes after a reset %0d",
             trials, pulses_between_edges, records_cleared, records_checked, stale_records, held_cycles,
             held_under_full, fifo_at_pulse, early_strobes);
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
    drive_delay = 0.2 * period_ns;
    foreach (shape_position[c]) begin
      shape_position[c] = SHAPE_LENGTH;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(PCLK_HALF_PERIOD) apb_pclk = ~apb_pclk;
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail($sformatf("watchdog: no end after %0d cycles", WATCHDOG_CYCLES));
        finish_run();
      end
    join_none

    power_up();
    run_case();
    finish_run();
  end

endmodule
