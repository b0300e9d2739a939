// Windows that wait more than 2^20 samples behind a full FIFO
module lodos_fex_stale_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam int PRINT_LIMIT = 20;
  localparam realtime APB_HALF_PERIOD = 10.0;
  localparam realtime APB_PHASE = 4.321;
  localparam int INDEX_WRAP = 1 << 20;
  localparam int STORED_RECORDS = 258;
  localparam int QUEUE_ENTRIES = 16;
  localparam logic [31:0] STATUS_FULL = 32'h0900_0010;

  // pulses
  localparam int WINDOW_LENGTH = 16;
  localparam int FRACTION = 3;
  localparam int TRIGGER_THRESHOLD = 400;
  localparam int PULSES = 20;
  localparam int SPREAD_PULSES = 15;
  localparam int PULSE_SPACING = 64;
  localparam int CHANNEL_STEP = 4;
  localparam int FIRST_PULSE = 41;
  localparam int BURST_SPACING = 32;
  localparam int FIRST_BURST = FIRST_PULSE + PULSE_SPACING * (SPREAD_PULSES + 1);

  // The bus steps down to the hold level once every window has been offered,
  // and a step down never triggers. hit_ready rises with sample 2^20 + 1190,
  // which brings the 20-bit age of every waiting window's words back to
  // between about 40 and 110.
  localparam int HOLD_START = 1250;
  localparam int RELEASE_INDEX = INDEX_WRAP + 1190;
  localparam int QUIET_CYCLES = 2000;

  // a waiting window must come back with a 20-bit age in this range, so that
  // the 20-bit ring check alone would let all its reads through
  localparam int AGE_LOW = 0;
  localparam int AGE_HIGH = 200;

  // run settings
  string test_name = "stale";
  real period_ns = 7.142;
  real drive_delay = 1.4;
  real watchdog_ms = 40.0;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic hit_ready = 1'b0;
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
  logic [7:0] scan_out;

  lodos_fex dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ts_sync     (1'b0),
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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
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

  function automatic void fail_summary(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // cycle count and drive points
  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // Both resets are released once and asserted again before the run, because
  // a two-state simulator starts the reset synchronizers at 0 and would see no
  // falling edge behind them.
  task automatic power_up_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    #(2.0);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #(2.0);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb.check_enable = 1'b1;
    repeat (8) @(posedge apb_pclk);
    #(2.0);
    apb_presetn = 1'b1;
    step();
    rst_n = 1'b1;
    steps(10);
  endtask

  // register access
  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b0, addr, '0, t);
    if (!t.done || t.slverr) begin
      fail($sformatf("read of %s: done %b pslverr %b", register_name(addr), t.done, t.slverr));
    end
    data = t.rdata;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b1, addr, data, t);
    if (!t.done || t.slverr) begin
      fail($sformatf("write of %h to %s: done %b pslverr %b", data, register_name(addr), t.done, t.slverr));
    end
  endtask

  // pulse shapes
  function automatic int pulse_baseline(int channel);
    return 1000 + 16 * channel;
  endfunction

  function automatic int pulse_height(int channel);
    return 1500 + 32 * channel;
  endfunction

  function automatic int hold_level(int channel);
    return pulse_baseline(channel) - 600;
  endfunction

  // Every pulse is a two-sample rectangle. The first 15 of each channel are
  // spread out, channel c at FIRST_PULSE + 4c every PULSE_SPACING samples, and
  // fill the FIFO to 240 records. The rest come on all channels at once, every
  // BURST_SPACING samples, so that the extractor is busy with a backlog when
  // the FIFO fills and a window is caught in the middle of its reads.
  function automatic int pulse_start(int channel, int number);
    if (number < SPREAD_PULSES) begin
      return FIRST_PULSE + PULSE_SPACING * number + CHANNEL_STEP * channel;
    end
    return FIRST_BURST + BURST_SPACING * (number - SPREAD_PULSES);
  endfunction

  function automatic bit in_pulse(int channel, int index);
    for (int number = 0; number < PULSES; number++) begin
      int offset = index - pulse_start(channel, number);
      if (offset == 0 || offset == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [191:0] pulse_bus(int index);
    logic [191:0] bus;
    for (int c = 0; c < CHANNELS; c++) begin
      bus[12 * c +: 12] = 12'(pulse_baseline(c) + (in_pulse(c, index) ? pulse_height(c) : 0));
    end
    return bus;
  endfunction

  function automatic logic [191:0] hold_bus();
    logic [191:0] bus;
    for (int c = 0; c < CHANNELS; c++) begin
      bus[12 * c +: 12] = 12'(hold_level(c));
    end
    return bus;
  endfunction

  // expected windows, in the order of their offers
  typedef struct {
    int channel;
    int start;
    int first_word;
    int reads;
    logic [63:0] record;
  } window_t;

  window_t windows[$];

  function automatic int modulo4(int value);
    return ((value % 4) + 4) % 4;
  endfunction

  // A pulse of height H on baseline B gives a window of B+H, B+H and then B
  // only, after eight samples of B. The crossing is at window sample 0 with
  // p7 = B before it, and the charge is 2H.
  function automatic window_t make_window(int channel, int start);
    window_t window;
    int lane = channel % 4;
    int first = start - 8;
    int offset = modulo4(first - lane);
    int height = pulse_height(channel);
    int threshold = FRACTION * height / 8;
    window.channel = channel;
    window.start = start;
    window.first_word = first - offset;
    window.reads = ((offset + 8 + WINDOW_LENGTH - 1) >> 2) + 1;
    window.record = {4'(channel), 20'(start - 1), 8'(threshold * 256 / height), 19'(2 * height), 1'b0,
                     12'(pulse_baseline(channel))};
    return window;
  endfunction

  // A window closes at the first sample from its last one on that completes
  // a word of its lane, and bank b offers in slot b, so the offers follow the
  // closing sample and then the bank.
  function automatic void expect_windows();
    for (int index = 0; index < HOLD_START; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int channel = 4 * bank + (index + 1) % 4;
        for (int number = 0; number < PULSES; number++) begin
          int last = pulse_start(channel, number) + WINDOW_LENGTH - 1;
          if (last + modulo4(3 - (last - channel % 4)) == index) begin
            windows.push_back(make_window(channel, pulse_start(channel, number)));
          end
        end
      end
    end
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (channel %0d coarse %0d fine %0d charge %0d pileup %0d baseline %0d)",
                     record, record[63:60], record[59:40], record[39:32],
                     $signed(record[31:13]), record[12], record[11:0]);
  endfunction

  // hit port monitor
  bit monitor_on = 1'b0;
  bit waiting = 1'b0;
  bit shown = 1'b0;
  logic [63:0] held_data = '0;
  longint last_valid_cycle = 0;
  int record_count = 0;
  int good_records = 0;
  int hold_records = 0;
  int channel_records[CHANNELS];

  always @(negedge clk) begin
    if (monitor_on) begin
      watch_hit_port();
    end
  end

  function automatic void watch_hit_port();
    if ($isunknown(hit_valid)) begin
      fail($sformatf("hit_valid %b", hit_valid));
      return;
    end
    if (waiting) begin
      if (hit_valid !== 1'b1 || hit_data !== held_data) begin
        fail($sformatf("record %h withdrawn or changed before it was taken", held_data));
      end
    end else if (hit_valid) begin
      new_record(hit_data);
    end else if (shown && hit_data !== held_data) begin
      fail($sformatf("hit_data changed from %h to %h while hit_valid is 0", held_data, hit_data));
    end
    if (hit_valid) begin
      held_data = hit_data;
      shown = 1'b1;
      last_valid_cycle = clk_count;
    end
    waiting = hit_valid && !hit_ready;
  endfunction

  // Records must leave in the order of the offers. Those that match form a
  // prefix of the window list, and the windows behind that prefix waited
  // through the hold.
  function automatic void new_record(logic [63:0] record);
    int number = record_count;
    int channel;
    record_count++;
    if ($isunknown(record)) begin
      fail($sformatf("record %0d unknown: %h", number, record));
      return;
    end
    channel = int'(record[63:60]);
    channel_records[channel]++;
    if (number < windows.size() && record === windows[number].record) begin
      if (good_records == number) begin
        good_records++;
      end
      return;
    end
    if (int'(record[11:0]) == hold_level(channel)) begin
      hold_records++;
      fail($sformatf("record %0d built from samples of the hold: %s", number, record_text(record)));
    end else if (number < windows.size()) begin
      fail($sformatf("record %0d: expected %s, observed %s", number, record_text(windows[number].record),
                     record_text(record)));
    end else begin
      fail($sformatf("record %0d beyond the %0d windows sent: %s", number, windows.size(), record_text(record)));
    end
  endfunction

  // Sample bus: one strobe every four cycles, never rejected, so the design's
  // sample index equals sample_count - 1 after each strobe.
  int sample_count = 0;

  task automatic drive_samples();
    logic [191:0] level = hold_bus();
    forever begin
      step();
      smp_valid = 1'b1;
      smp_data = sample_count < HOLD_START ? pulse_bus(sample_count) : level;
      sample_count++;
      step();
      smp_valid = 1'b0;
      steps(2);
    end
  endtask

  // status and counters
  int drops[CHANNELS];
  int discards[CHANNELS];

  task automatic check_status(logic [31:0] expected, string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data !== expected) begin
      fail($sformatf("STATUS %h %s, expected %h", data, when, expected));
    end
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(8'(ADDR_DROPS + 4 * c), data);
      drops[c] = int'(data);
      read_register(8'(ADDR_DISCARDS + 4 * c), data);
      discards[c] = int'(data);
    end
  endtask

  // the run
  task automatic run_stale();
    logic [31:0] data;
    int total_drops = 0;
    int total_discards = 0;
    int waited;
    int age_low = INDEX_WRAP;
    int age_high = -INDEX_WRAP;

    expect_windows();
    if (windows.size() != CHANNELS * PULSES) begin
      fail_summary($sformatf("%0d windows expected from %0d pulses", windows.size(), CHANNELS * PULSES));
    end
    power_up_reset();

    // configuration
    write_register(ADDR_CONFIG, 32'((FRACTION << 8) | WINDOW_LENGTH));
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(8'(ADDR_THRESHOLD + 4 * c), 32'(TRIGGER_THRESHOLD));
    end
    write_register(ADDR_ENABLE, 32'h0000_FFFF);
    read_register(ADDR_CONFIG, data);
    if (data !== 32'((FRACTION << 8) | WINDOW_LENGTH)) begin
      fail($sformatf("CONFIG reads %h", data));
    end
    apb.wait_idle();

    // pulses into a port that takes nothing, then the hold
    monitor_on = 1'b1;
    fork
      drive_samples();
    join_none
    wait (sample_count >= HOLD_START + 100);
    check_status(STATUS_FULL, "once every window was offered");
    wait (sample_count >= RELEASE_INDEX - 400);
    check_status(STATUS_FULL, "before the release");
    read_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      if (discards[c] != 0) begin
        fail($sformatf("DISCARDS[%0d] is %0d under the stall", c, discards[c]));
      end
    end
    $display("%t holding: %0d records shown at the port, %0d samples sent", $realtime, record_count, sample_count);

    wait (sample_count > RELEASE_INDEX);
    step();
    hit_ready = 1'b1;
    $display("%t hit_ready rises after sample %0d (2^20 + %0d)", $realtime, sample_count - 1,
             sample_count - 1 - INDEX_WRAP);

    // drain, with the hold level still on the bus
    wait (clk_count > last_valid_cycle + QUIET_CYCLES);
    check_status(32'h0, "after the port drained");
    read_counters();

    // every window is a record, a drop or a discard
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_records[c] + drops[c] + discards[c] != PULSES) begin
        fail_summary($sformatf("channel %0d: %0d windows sent, %0d records, %0d drops, %0d discards", c, PULSES,
                               channel_records[c], drops[c], discards[c]));
      end
      total_drops += drops[c];
      total_discards += discards[c];
    end
    waited = windows.size() - good_records - total_drops;
    $display("windows: %0d sent, %0d records (%0d in order and correct, %0d from the hold), %0d drops, %0d discards",
             windows.size(), record_count, good_records, hold_records, total_drops, total_discards);

    // the case must have been set up: a full queue, and waiting windows whose
    // 20-bit age is back inside the ring at the release
    if (total_drops == 0) begin
      fail_summary("no window was dropped, so the queue never filled");
    end
    for (int w = good_records; w < good_records + waited && w < windows.size(); w++) begin
      int oldest = RELEASE_INDEX - windows[w].first_word - INDEX_WRAP;
      int newest = oldest - 4 * (windows[w].reads - 1);
      age_high = oldest > age_high ? oldest : age_high;
      age_low = newest < age_low ? newest : age_low;
    end
    if (waited > 0) begin
      $display("%0d windows waited; at the release their words were 2^20 + %0d to 2^20 + %0d samples old", waited,
               age_low, age_high);
      if (age_low < AGE_LOW || age_high > AGE_HIGH) begin
        fail_summary($sformatf("the waiting windows come back at 20-bit ages %0d to %0d, outside %0d to %0d", age_low,
                               age_high, AGE_LOW, AGE_HIGH));
      end
    end

    // what the specification asks for
    if (good_records < STORED_RECORDS) begin
      fail_summary($sformatf("%0d records arrived in order before the first wrong or missing one, %0d were stored",
                             good_records, STORED_RECORDS));
    end
    if (waited < QUEUE_ENTRIES || total_discards != waited) begin
      fail_summary($sformatf("%0d windows waited through the hold and %0d were discarded, all of them must be",
                             waited, total_discards));
    end
    if (hold_records > 0) begin
      fail_summary($sformatf("%0d records carry the hold level as their baseline", hold_records));
    end
  endtask

  task automatic finish_run();
    int total;
    total = errors + apb.errors;
    $display("run %s: %0d clk cycles, %0d APB transfers, %0d errors", test_name, clk_count, apb.completed, total);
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
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    drive_delay = 0.2 * period_ns;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_records[c] = 0;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(APB_PHASE);
        forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_ms * 1.0e6);
        fail_summary($sformatf("watchdog: still going after %0.1f ms", watchdog_ms));
        finish_run();
      end
    join_none

    if (test_name != "stale") begin
      fail_summary($sformatf("unknown run '%s'", test_name));
    end else begin
      run_stale();
    end
    finish_run();
  end

endmodule
