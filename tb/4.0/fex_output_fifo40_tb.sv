// Unit bench of release 4.0's output FIFO with its 1024x64 SRAM
`ifndef FIFO_SRAM
`define FIFO_SRAM dut.u_sram
`endif

module fex_output_fifo40_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int MIN_SPACING = 3;
  localparam int STAGE_DEPTH = 2;

  // A_DOUT changes no earlier than the fast corner's access time after an
  // edge that takes an operation, and a read's data are there at most the
  // slow corner's access time after it (both with the 5% derate).
  localparam realtime ACCESS_FAST = 2.5;
  localparam realtime ACCESS_SLOW = 7.96;

  // run settings
  int unsigned seed = 1;
  real period_ns = 6.25;
  real drive_delay;
  longint random_cycles = 150000;
  real watchdog_us = 10000.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic pack_valid = 1'b0;
  logic [63:0] pack_data = '0;
  logic hit_ready = 1'b0;
  logic hit_valid;
  logic [63:0] hit_data;
  logic fifo_full;
  logic fifo_full_extractor;
  logic fifo_full_packer;
  logic [10:0] fifo_count;
  logic [1:0] stage_count;

  fex_output_fifo dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pack_valid          (pack_valid),
    .pack_data           (pack_data),
    .hit_ready           (hit_ready),
    .hit_valid           (hit_valid),
    .hit_data            (hit_data),
    .fifo_full           (fifo_full),
    .fifo_full_extractor (fifo_full_extractor),
    .fifo_full_packer    (fifo_full_packer),
    .fifo_count          (fifo_count),
    .stage_count         (stage_count)
  );

  // pins of the SRAM wrapper
  logic sram_enable;
  logic sram_write;
  logic [9:0] sram_addr;
  logic [63:0] sram_wdata;

  assign sram_enable = `FIFO_SRAM.enable;
  assign sram_write = `FIFO_SRAM.write;
  assign sram_addr = `FIFO_SRAM.addr;
  assign sram_wdata = `FIFO_SRAM.wdata;

  // error reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%t ERROR %s", $realtime, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("%t ERROR stopping after %0d errors", $realtime, ERROR_LIMIT);
      finish_run();
    end
  endfunction

  // clock and cycle count
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // SRAM output
  // The kit's model updates A_DOUT at the edge of the read, which would hide
  // a capture one edge early and a write between a read and its capture. The
  // bench therefore forces the wrapper's rdata to random bits from
  // ACCESS_FAST after every edge that takes an operation, and releases it
  // ACCESS_SLOW after a read, unless a later operation has started.
  // +sram_zero_delay leaves the kit's model alone.
  bit access_model = 1'b1;
  logic [63:0] poison = '0;
  int unsigned access_id = 0;
  bit operation_next = 1'b0;
  bit read_next = 1'b0;

  always @(negedge clk) begin
    operation_next = sram_enable === 1'b1;
    read_next = sram_enable === 1'b1 && sram_write === 1'b0;
  end

  always @(posedge clk) begin
    if (operation_next && access_model) begin
      access_id++;
      fork
        begin
          automatic int unsigned id = access_id;
          automatic bit is_read = read_next;
          #(ACCESS_FAST);
          poison = {$urandom, $urandom};
          force `FIFO_SRAM.rdata = poison;
          if (is_read) begin
            #(ACCESS_SLOW - ACCESS_FAST);
            if (id == access_id) begin
              release `FIFO_SRAM.rdata;
            end
          end
        end
      join_none
    end
  end

  // Reference model
  // The plan's pseudo-code, evaluated in the middle of each cycle from the
  // model's registers and the inputs for the coming edge. The model's
  // registers are compared with the design's outputs in every cycle, and the
  // SRAM pins with the operation that the model issues.
  int model_count = 0;
  int model_stage = 0;
  bit model_rd1 = 1'b0;
  bit model_rd2 = 1'b0;
  bit model_held = 1'b0;
  logic [63:0] model_held_data = '0;
  bit model_full = 1'b0;
  bit model_valid = 1'b0;
  int model_write_pointer = 0;
  int model_read_pointer = 0;
  logic [63:0] model_memory[DEPTH];

  // records taken and not yet popped, in order
  logic [63:0] expected[$];

  // exercise counts
  longint records_in = 0;
  longint records_out = 0;
  longint records_lost = 0;
  longint bypasses = 0;
  longint sram_writes = 0;
  longint sram_reads = 0;
  longint records_waited = 0;
  longint arrivals_at_read[3];
  longint arrivals_at_last_read[3];
  longint full_cycles = 0;
  longint full_entries = 0;
  longint takes_after_full = 0;
  longint waits_at_last_place = 0;
  longint write_wraps = 0;
  longint read_wraps = 0;
  longint resets_with[3];
  longint toggle_pops = 0;
  longint drain_gaps_checked = 0;
  int most_held = 0;
  bit toggling = 1'b0;

  // what the model issues in this cycle, for the driver
  function automatic bit read_if_idle();
    return !model_held && !model_rd1 && model_count > 0 && model_stage + int'(model_rd2) < STAGE_DEPTH;
  endfunction

  function automatic void model_reset();
    model_count = 0;
    model_stage = 0;
    model_rd1 = 1'b0;
    model_rd2 = 1'b0;
    model_held = 1'b0;
    model_full = 1'b0;
    model_valid = 1'b0;
    model_write_pointer = 0;
    model_read_pointer = 0;
    records_lost += expected.size();
    expected.delete();
  endfunction

  function automatic void compare_outputs();
    if (hit_valid !== model_valid) begin
      fail($sformatf("cycle %0d: hit_valid %b, model %b", cycle, hit_valid, model_valid));
    end
    if (fifo_count !== 11'(model_count)) begin
      fail($sformatf("cycle %0d: fifo_count %0d, model %0d", cycle, fifo_count, model_count));
    end
    if (stage_count !== 2'(model_stage)) begin
      fail($sformatf("cycle %0d: stage_count %0d, model %0d", cycle, stage_count, model_stage));
    end
    if (fifo_full !== model_full) begin
      fail($sformatf("cycle %0d: fifo_full %b, model %b (count %0d)", cycle, fifo_full, model_full, model_count));
    end
    if (fifo_full !== (fifo_count == 11'(DEPTH))) begin
      fail($sformatf("cycle %0d: fifo_full %b with fifo_count %0d", cycle, fifo_full, fifo_count));
    end
    if (fifo_full_extractor !== fifo_full || fifo_full_packer !== fifo_full) begin
      fail($sformatf("cycle %0d: full copies %b %b against fifo_full %b", cycle, fifo_full_extractor,
                     fifo_full_packer, fifo_full));
    end
    if (fifo_count > 11'(DEPTH) || stage_count > 2'(STAGE_DEPTH)) begin
      fail($sformatf("cycle %0d: fifo_count %0d, stage_count %0d out of range", cycle, fifo_count, stage_count));
    end
  endfunction

  // hit port against the records taken
  bit shown = 1'b0;
  logic [63:0] shown_data;

  function automatic void check_port();
    if (hit_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("cycle %0d: hit_valid with no record taken: %h", cycle, hit_data));
      end else if (hit_data !== expected[0]) begin
        fail($sformatf("cycle %0d: hit_data %h, expected record %0d %h", cycle, hit_data, records_out, expected[0]));
      end
      shown = 1'b1;
      shown_data = hit_data;
    end else if (shown && hit_data !== shown_data) begin
      fail($sformatf("cycle %0d: hit_data changed from %h to %h while hit_valid is 0", cycle, shown_data, hit_data));
    end
  endfunction

  // one cycle of the model, from the registers of this cycle and the inputs
  // for the coming edge
  function automatic void model_cycle();
    bit pop = model_valid && hit_ready === 1'b1;
    bit record = pack_valid === 1'b1;
    bit bypass = record && model_count == 0 && !model_rd1 && !model_rd2 && model_stage < STAGE_DEPTH;
    bit accept = record && !bypass;
    bit write = model_held || (accept && !model_rd1);
    bit read = !write && !model_rd1 && model_count > 0 && model_stage + int'(model_rd2) < STAGE_DEPTH;
    logic [63:0] write_data = model_held ? model_held_data : pack_data;
    logic [9:0] address = 10'(write ? model_write_pointer : model_read_pointer);

    // pins of the SRAM for the coming edge
    if (sram_enable !== (write || read) || (sram_enable === 1'b1 && sram_write !== write)) begin
      fail($sformatf("cycle %0d: SRAM enable %b write %b, model write %b read %b", cycle, sram_enable, sram_write,
                     write, read));
    end else if ((write || read) && sram_addr !== address) begin
      fail($sformatf("cycle %0d: SRAM address %0d, model %0d (%s)", cycle, sram_addr, address,
                     write ? "write" : "read"));
    end else if (write && sram_wdata !== write_data) begin
      fail($sformatf("cycle %0d: SRAM write data %h, model %h", cycle, sram_wdata, write_data));
    end
    if (record && model_full) begin
      fail($sformatf("cycle %0d: the bench offered a record to a full FIFO", cycle));
    end

    // counts for the run's summary
    if (record) begin
      records_in++;
      expected.push_back(pack_data);
      if (bypass) bypasses++;
      if (model_held) fail($sformatf("cycle %0d: record arrives while another waits", cycle));
      if (accept && read_if_idle()) arrivals_at_read[0]++;
      if (accept && model_rd1) arrivals_at_read[1]++;
      if (accept && model_rd2) arrivals_at_read[2]++;
      if (accept && read_if_idle() && model_count == 1) arrivals_at_last_read[0]++;
      if (accept && model_rd1 && model_count == 0) arrivals_at_last_read[1]++;
      if (accept && model_rd2 && model_count == 0) arrivals_at_last_read[2]++;
      if (accept && model_rd1) records_waited++;
      if (accept && model_rd1 && model_count == DEPTH - 1) waits_at_last_place++;
    end
    if (pop) begin
      records_out++;
      if (expected.size() > 0) void'(expected.pop_front());
      if (toggling) toggle_pops++;
    end
    if (write) begin
      sram_writes++;
      model_memory[model_write_pointer] = write_data;
      if (model_write_pointer == DEPTH - 1) write_wraps++;
      model_write_pointer = (model_write_pointer + 1) % DEPTH;
    end
    if (read) begin
      sram_reads++;
      if (model_read_pointer == DEPTH - 1) read_wraps++;
      model_read_pointer = (model_read_pointer + 1) % DEPTH;
    end
    if (model_full) full_cycles++;

    // registers at the coming edge
    model_count = model_count + int'(accept) - int'(read);
    model_stage = model_stage - int'(pop) + int'(model_rd2) + int'(bypass);
    if (model_count == DEPTH && !model_full) full_entries++;
    model_full = model_count == DEPTH;
    if (accept && model_rd1) model_held_data = pack_data;
    model_held = accept && model_rd1;
    model_rd2 = model_rd1;
    model_rd1 = read;
    model_valid = model_stage != 0;
    if (model_count + model_stage > most_held) most_held = model_count + model_stage;
    if (model_count < 0 || model_count > DEPTH || model_stage < 0 || model_stage > STAGE_DEPTH) begin
      fail($sformatf("cycle %0d: model count %0d stage %0d out of range", cycle, model_count, model_stage));
    end
  endfunction

  // Drain rate. With no arrivals and hit_ready held 1 a full stage gives two
  // pops in a row and a gap of three, and from then on a pop every second
  // cycle while the SRAM holds records.
  bit drain_watch = 1'b0;
  int drain_pops = 0;
  longint drain_last_pop = -1;

  function automatic void check_drain();
    if (!drain_watch || hit_valid !== 1'b1 || hit_ready !== 1'b1) return;
    if (drain_pops >= 3 && model_count > 2) begin
      drain_gaps_checked++;
      if (cycle - drain_last_pop != 2) begin
        fail($sformatf("cycle %0d: pop %0d cycles after the last one while draining with %0d in the FIFO", cycle,
                       cycle - drain_last_pop, model_count));
      end
    end
    drain_pops++;
    drain_last_pop = cycle;
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      if (rst_n !== 1'b1) begin
        if (hit_valid !== 1'b0 || fifo_count !== '0 || stage_count !== '0 || fifo_full !== 1'b0) begin
          fail($sformatf("cycle %0d: outputs in reset: hit_valid %b fifo_count %0d stage_count %0d fifo_full %b",
                         cycle, hit_valid, fifo_count, stage_count, fifo_full));
        end
        model_reset();
        shown = 1'b0;
      end else begin
        compare_outputs();
        check_port();
        check_drain();
        model_cycle();
      end
    end
  end

  // Record source
  // The pack stage offers a record when it holds one and the registered
  // full flag is 0, and records leave it at least MIN_SPACING cycles apart.
  // A record that meets a full FIFO waits and is offered in the first cycle
  // after the flag falls.
  typedef enum {SOURCE_OFF, SOURCE_WORST, SOURCE_RATE, SOURCE_FOUR, SOURCE_RANDOM, SOURCE_DENSE} source_mode_t;

  source_mode_t source_mode = SOURCE_OFF;
  bit pending = 1'b0;
  longint next_offer = 0;
  longint last_offer = -100;
  longint record_number = 0;
  bit blocked = 1'b0;
  int rate_step = 0;

  function automatic logic [63:0] new_record();
    record_number++;
    return {16'(record_number), 16'($urandom), 32'($urandom)};
  endfunction

  // The extractor's maximum, one window in 14.45 cycles, comes as 11 gaps
  // of 14 and 9 of 15 in every 20.
  function automatic int source_gap();
    case (source_mode)
      SOURCE_WORST: return MIN_SPACING;
      SOURCE_RATE: begin
        rate_step = (rate_step + 1) % 20;
        return (rate_step + 1) * 289 / 20 - rate_step * 289 / 20;
      end
      SOURCE_FOUR: return 4;
      SOURCE_DENSE: return ($urandom_range(0, 3) == 0) ? $urandom_range(4, 6) : MIN_SPACING;
      SOURCE_RANDOM: return ($urandom_range(0, 2) == 0) ? MIN_SPACING : $urandom_range(MIN_SPACING, 40);
      default: return MIN_SPACING;
    endcase
  endfunction

  // one offer in this cycle, if the spacing and the full flag allow it
  function automatic bit offer();
    if (rst_n !== 1'b1 || fifo_full !== 1'b0 || cycle - last_offer < MIN_SPACING) begin
      return 1'b0;
    end
    pack_valid = 1'b1;
    pack_data = new_record();
    last_offer = cycle;
    if (blocked) takes_after_full++;
    blocked = 1'b0;
    pending = 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_source();
    pack_valid = 1'b0;
    if (source_mode == SOURCE_OFF || rst_n !== 1'b1) begin
      pending = 1'b0;
      blocked = 1'b0;
      return;
    end
    if (!pending && cycle >= next_offer) begin
      pending = 1'b1;
    end
    if (pending) begin
      if (fifo_full === 1'b1) begin
        blocked = 1'b1;
      end else if (offer()) begin
        next_offer = cycle + source_gap();
      end
    end
  endfunction

  // hit_ready
  typedef enum {READY_HIGH, READY_LOW, READY_TOGGLE, READY_DUTY, READY_BURSTS, READY_PULSES} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int ready_duty = 500;
  int ready_run = 0;

  function automatic void drive_ready();
    toggling = 1'b0;
    case (ready_mode)
      READY_HIGH: hit_ready = 1'b1;
      READY_LOW: hit_ready = 1'b0;
      READY_TOGGLE: begin
        hit_ready = !hit_ready;
        toggling = 1'b1;
      end
      READY_DUTY: hit_ready = $urandom_range(0, 999) < ready_duty;
      READY_BURSTS: begin
        if (ready_run <= 0) begin
          hit_ready = !hit_ready;
          ready_run = hit_ready ? $urandom_range(1, 30) : $urandom_range(1, 400);
        end
        ready_run--;
      end
      READY_PULSES: begin
        if (ready_run <= 0) begin
          hit_ready = 1'b1;
          ready_run = $urandom_range(2, 40);
        end else begin
          hit_ready = 1'b0;
        end
        ready_run--;
      end
    endcase
  endfunction

  // one cycle of both inputs
  task automatic tick();
    step();
    drive_ready();
    drive_source();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // The core reset falls in the first half of a cycle, where the model
  // holds the state of that cycle, and lasts one to three cycles.
  task automatic core_reset();
    @(posedge clk);
    #($urandom_range(5, 45) * period_ns / 100.0);
    if (model_rd1) resets_with[0]++;
    if (model_rd2) resets_with[1]++;
    if (model_held) resets_with[2]++;
    rst_n = 1'b0;
    pack_valid = 1'b0;
    repeat ($urandom_range(1, 3)) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    pending = 1'b0;
    blocked = 1'b0;
    next_offer = cycle + 2;
  endtask

  // waits, one cycle at a time with both inputs driven, until the model
  // state asks for no more
  task automatic tick_until_idle(int limit);
    int spent = 0;
    while ((expected.size() > 0 || model_count > 0 || model_stage > 0 || model_rd1 || model_rd2) && spent < limit) begin
      tick();
      spent++;
    end
    if (spent >= limit) begin
      fail($sformatf("still not empty after %0d cycles: %0d records waiting", limit, expected.size()));
    end
  endtask

  // Directed sequences

  // hit_ready held 1: every record bypasses the SRAM
  task automatic pass_through();
    longint earlier = sram_writes;
    ready_mode = READY_HIGH;
    source_mode = SOURCE_WORST;
    ticks(600);
    source_mode = SOURCE_RANDOM;
    ticks(2000);
    source_mode = SOURCE_OFF;
    ticks(20);
    if (sram_writes != earlier) begin
      fail($sformatf("%0d SRAM writes with hit_ready held 1", sram_writes - earlier));
    end
  endtask

  // hit_ready low from empty at the worst spacing: 1,024 records in the
  // SRAM and two in the stage before the flag stops the pack stage
  task automatic fill_to_full();
    longint earlier = records_in;
    int spent = 0;
    ready_mode = READY_LOW;
    source_mode = SOURCE_WORST;
    while (fifo_full !== 1'b1 && spent < 4 * DEPTH * MIN_SPACING) begin
      tick();
      spent++;
    end
    ticks(4);
    if (fifo_full !== 1'b1) begin
      fail($sformatf("no full flag after %0d records", records_in - earlier));
    end else if (records_in - earlier != DEPTH + STAGE_DEPTH) begin
      fail($sformatf("%0d records taken before the full flag, expected %0d", records_in - earlier,
                     DEPTH + STAGE_DEPTH));
    end
  endtask

  // Drain with arrivals. Each arriving record takes the port for one cycle
  // and delays the next read by one, so with one record in n cycles the
  // backlog falls by (1 - 3/n)/2 a cycle. The drain from the current
  // backlog, with the current source and hit_ready held 1, must take that
  // long within 2%.
  task automatic measure_drain(real spacing);
    longint start = cycle;
    int backlog = model_count;
    real expected = real'(backlog) / ((1.0 - 3.0 / spacing) / 2.0);
    ready_mode = READY_HIGH;
    while (model_count > 0 && cycle - start < 20 * DEPTH) tick();
    $display("drain: %0d records with one arriving in %0.2f cycles emptied in %0d cycles, the rule gives %0.0f",
             backlog, spacing, cycle - start, expected);
    if (model_count > 0 || real'(cycle - start) > 1.02 * expected || real'(cycle - start) < 0.98 * expected) begin
      fail($sformatf("drain of %0d records took %0d cycles, the rule gives %0.0f", backlog, cycle - start, expected));
    end
    source_mode = SOURCE_OFF;
    tick_until_idle(100);
  endtask

  // Pause and drain: a full FIFO holds its backlog with records three
  // cycles apart, then drains at the maximum rate; a second one drains with
  // a record every four cycles, as short windows can come.
  task automatic pause_and_drain();
    model_check_empty("before pause and drain");
    fill_to_full();
    ticks(300);
    ready_mode = READY_HIGH;
    ticks(3000);
    $display("drain: %0d records left after 3000 cycles with one arriving in three", model_count);
    if (model_count < DEPTH - 16) begin
      fail($sformatf("the backlog fell to %0d with one record in three cycles", model_count));
    end
    source_mode = SOURCE_RATE;
    measure_drain(14.45);
    fill_to_full();
    ticks(300);
    source_mode = SOURCE_FOUR;
    measure_drain(4.0);
  endtask

  // Drain rate: with no arrivals and hit_ready held 1, one record every two
  // cycles while the backlog lasts.
  task automatic drain_rate();
    longint start;
    int records;
    model_check_empty("before the drain rate");
    ready_mode = READY_LOW;
    source_mode = SOURCE_WORST;
    while (model_count < 600) tick();
    source_mode = SOURCE_OFF;
    ticks(10);
    records = expected.size();
    ready_mode = READY_HIGH;
    drain_pops = 0;
    drain_watch = 1'b1;
    start = cycle;
    tick_until_idle(4 * records);
    drain_watch = 1'b0;
    $display("drain: %0d records left the port in %0d cycles with no arrivals", records, cycle - start);
    if (cycle - start > 2 * records + 8) begin
      fail($sformatf("drain of %0d records took %0d cycles", records, cycle - start));
    end
  endtask

  // Pointers past 1,024 several times: a backlog of 600 to 1,000 records
  // while hit_ready follows a duty near the record rate.
  task automatic pointer_wrap();
    longint writes_before = write_wraps;
    longint reads_before = read_wraps;
    bit draining = 1'b0;
    source_mode = SOURCE_DENSE;
    ready_mode = READY_LOW;
    while (model_count < 600) tick();
    ready_duty = 300;
    while (write_wraps - writes_before < 6 || read_wraps - reads_before < 5) begin
      if (model_count > 1000) draining = 1'b1;
      if (model_count < 600) draining = 1'b0;
      ready_mode = draining ? READY_HIGH : READY_DUTY;
      tick();
    end
    source_mode = SOURCE_OFF;
    ready_mode = READY_HIGH;
    tick_until_idle(5 * DEPTH);
  endtask

  // Full with a pop now and then: each pop lets a read go and the waiting
  // record in, in the cycle after the flag falls, with that read in flight.
  task automatic full_trickle();
    longint earlier = takes_after_full;
    fill_to_full();
    ready_mode = READY_PULSES;
    ready_run = 5;
    source_mode = SOURCE_WORST;
    ticks(6000);
    ready_mode = READY_HIGH;
    source_mode = SOURCE_WORST;
    ticks(3000);
    source_mode = SOURCE_OFF;
    tick_until_idle(3 * DEPTH);
    if (takes_after_full - earlier < 20) begin
      fail($sformatf("only %0d records taken in the cycle after the full flag fell", takes_after_full - earlier));
    end
  endtask

  // A record in each cycle of a read's schedule: c (the write takes the
  // port and the read waits), c + 1 (it waits a cycle) and c + 2. Every
  // other trial puts it against the read of the last record in the SRAM,
  // where a bypass would overtake that record.
  task automatic arrivals_around_reads();
    longint earlier[3] = arrivals_at_read;
    longint earlier_last[3] = arrivals_at_last_read;
    source_mode = SOURCE_OFF;
    for (int trial = 0; trial < 600; trial++) begin
      int position = trial % 3;
      bit last = (trial / 3) % 2 == 1;
      int waited = 0;
      ready_mode = READY_LOW;
      if (last) begin
        ready_mode = READY_HIGH;
        tick_until_idle(3 * DEPTH);
        ready_mode = READY_LOW;
        while (model_count < 1) begin
          tick();
          void'(offer());
        end
      end else begin
        while (model_count < 8) begin
          tick();
          void'(offer());
        end
      end
      ready_mode = READY_HIGH;
      tick();
      while (!(read_if_idle() && cycle - last_offer >= MIN_SPACING) && waited < 50) begin
        tick();
        waited++;
      end
      if (waited >= 50) begin
        fail("no read to place a record against");
        break;
      end
      if (position > 0) ticks(position);
      if (!offer()) begin
        fail($sformatf("record not offered at c+%0d", position));
      end
    end
    source_mode = SOURCE_OFF;
    ready_mode = READY_HIGH;
    tick_until_idle(3 * DEPTH);
    for (int i = 0; i < 3; i++) begin
      if (arrivals_at_read[i] - earlier[i] < 150 || arrivals_at_last_read[i] - earlier_last[i] < 50) begin
        fail($sformatf("only %0d records arrived at c+%0d of a read, %0d of them at the last record's",
                       arrivals_at_read[i] - earlier[i], i, arrivals_at_last_read[i] - earlier_last[i]));
      end
    end
  endtask

  // hit_ready toggling every cycle with records at the worst spacing and a
  // backlog
  task automatic ready_toggle();
    source_mode = SOURCE_WORST;
    ready_mode = READY_LOW;
    ticks(600);
    ready_mode = READY_TOGGLE;
    ticks(4000);
    source_mode = SOURCE_RATE;
    ticks(4000);
    source_mode = SOURCE_OFF;
    ticks(3000);
    ready_mode = READY_HIGH;
    tick_until_idle(3 * DEPTH);
  endtask

  // A core reset with a read in flight (rd1, then rd2) and with a waiting
  // record; the next records must leave the port intact.
  task automatic reset_in_flight();
    for (int kind = 0; kind < 3; kind++) begin
      repeat (4) begin
        int waited = 0;
        source_mode = SOURCE_WORST;
        ready_mode = READY_LOW;
        ticks(200);
        ready_mode = READY_HIGH;
        source_mode = SOURCE_OFF;
        // stop in the cycle before the wanted state is registered
        while (waited < 200) begin
          tick();
          waited++;
          if (kind == 0 && read_if_idle()) break;
          if (kind == 1 && model_rd1) break;
          if (kind == 2 && model_rd1 && cycle - last_offer >= MIN_SPACING) begin
            void'(offer());
            break;
          end
        end
        // the wanted state is registered at the next edge, and the reset
        // falls after it
        core_reset();
        source_mode = SOURCE_WORST;
        ticks(100);
        source_mode = SOURCE_OFF;
        tick_until_idle(3 * DEPTH);
      end
    end
  endtask

  function automatic void model_check_empty(string where);
    if (model_count != 0 || model_stage != 0 || expected.size() != 0) begin
      fail($sformatf("%s: not empty (count %0d stage %0d, %0d records)", where, model_count, model_stage,
                     expected.size()));
    end
  endfunction

  // Random phases of hit_ready and record spacing, with a core reset now
  // and then.
  task automatic random_run(longint cycles);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      int pick = $urandom_range(0, 99);
      int length = $urandom_range(50, 6000);
      ready_mode = (pick < 20) ? READY_HIGH : (pick < 35) ? READY_LOW : (pick < 50) ? READY_TOGGLE :
                   (pick < 75) ? READY_DUTY : (pick < 90) ? READY_BURSTS : READY_PULSES;
      ready_duty = $urandom_range(50, 950);
      pick = $urandom_range(0, 99);
      source_mode = (pick < 10) ? SOURCE_OFF : (pick < 35) ? SOURCE_WORST : (pick < 60) ? SOURCE_RATE :
                    (pick < 80) ? SOURCE_DENSE : SOURCE_RANDOM;
      if (ready_mode == READY_LOW) length = $urandom_range(200, 4000);
      ticks(length);
      if ($urandom_range(0, 19) == 0) begin
        core_reset();
      end
    end
    source_mode = SOURCE_OFF;
    ready_mode = READY_HIGH;
    tick_until_idle(4 * DEPTH);
  endtask

  // verdict
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("run seed %0d: %0d clk cycles", seed, cycle);
    $display("exercised: records in %0d, out %0d, lost in resets %0d, bypassed %0d, SRAM writes %0d, reads %0d, waited for the port %0d, most held %0d",
             records_in, records_out, records_lost, bypasses, sram_writes, sram_reads, records_waited, most_held);
    $display("exercised: arrivals at c, c+1, c+2 of a read %0d %0d %0d, of the last record's read %0d %0d %0d, full %0d times (%0d cycles), records taken in the cycle after the flag fell %0d, records waiting at a count of 1,023 %0d",
             arrivals_at_read[0], arrivals_at_read[1], arrivals_at_read[2], arrivals_at_last_read[0],
             arrivals_at_last_read[1], arrivals_at_last_read[2], full_entries, full_cycles, takes_after_full,
             waits_at_last_place);
    $display("exercised: pointer wraps write %0d read %0d, resets with rd1 %0d, with rd2 %0d, with a waiting record %0d, pops while hit_ready toggles %0d, drain gaps checked %0d",
             write_wraps, read_wraps, resets_with[0], resets_with[1], resets_with[2], toggle_pops,
             drain_gaps_checked);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // The run must have reached every case it aims at.
  function automatic void check_exercised();
    if (records_out + records_lost != records_in) begin
      fail($sformatf("%0d records in, %0d out and %0d lost in resets", records_in, records_out, records_lost));
    end
    if (write_wraps < 3 || read_wraps < 3 || records_waited == 0 || full_entries == 0 || takes_after_full == 0 ||
        waits_at_last_place == 0 ||
        arrivals_at_read[0] == 0 || arrivals_at_read[1] == 0 || arrivals_at_read[2] == 0 ||
        arrivals_at_last_read[0] == 0 || arrivals_at_last_read[1] == 0 || arrivals_at_last_read[2] == 0 ||
        resets_with[0] == 0 || resets_with[1] == 0 || resets_with[2] == 0 || toggle_pops == 0 ||
        drain_gaps_checked == 0 || bypasses == 0 || most_held != DEPTH + STAGE_DEPTH) begin
      fail("the run left part of its cases out, see the counts");
    end
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", random_cycles));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    access_model = !$test$plusargs("sram_zero_delay");
    void'($urandom(seed));
    drive_delay = 0.2 * period_ns;
    if (period_ns >= ACCESS_SLOW) begin
      $display("note: a period of %0.2f ns leaves the read's second cycle untested", period_ns);
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: still running after %0.1f us", watchdog_us));
        finish_run();
      end
    join_none

    rst_n = 1'b0;
    steps(3);
    rst_n = 1'b1;
    steps(3);

    pass_through();
    pause_and_drain();
    drain_rate();
    pointer_wrap();
    full_trickle();
    arrivals_around_reads();
    ready_toggle();
    reset_in_flight();
    random_run(random_cycles);
    check_exercised();
    finish_run();
  end

endmodule
