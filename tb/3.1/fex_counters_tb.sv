// Event counters of fex_registers against a cycle model of the interface's rules
module fex_counters_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam int COUNTERS = 2 * CHANNELS + 1;
  localparam int STROBE_COUNTER = 2 * CHANNELS;
  localparam int LATENCY = 3;
  localparam int SPAN = 3;
  localparam int OFFSETS = 2 * SPAN + 1;
  localparam int ERROR_LIMIT = 20;
  localparam logic [15:0] FULL = 16'hFFFF;
  localparam logic [15:0] BULK_TARGET = 16'hFFF8;

  // run settings
  int unsigned seed = 1;
  real clk_period = 6.25;
  int random_trials = 3000;
  int watchdog_us = 40000;
  real drive_delay;
  real observe_delay;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic req_async = 1'b0;
  logic [7:0] req_addr = '0;
  logic req_write = 1'b0;
  logic [31:0] req_wdata = '0;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_slverr;
  logic drop = 1'b0;
  logic [3:0] drop_channel = '0;
  logic discard = 1'b0;
  logic [3:0] discard_channel = '0;
  logic strobe_error = 1'b0;
  logic [4:0] queue_count = '0;
  logic [8:0] fifo_count = '0;
  logic [1:0] stage_count = '0;
  logic [15:0] enable;
  logic [16*14-1:0] threshold;
  logic [5:0] window_length;
  logic [2:0] fraction;

  fex_registers #(
    .MAX_WINDOW (MAX_WINDOW)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_async       (req_async),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .ack_slverr      (ack_slverr),
    .drop            (drop),
    .drop_channel    (drop_channel),
    .discard         (discard),
    .discard_channel (discard_channel),
    .strobe_error    (strobe_error),
    .queue_count     (queue_count),
    .fifo_count      (fifo_count),
    .stage_count     (stage_count),
    .enable          (enable),
    .threshold       (threshold),
    .window_length   (window_length),
    .fraction        (fraction)
  );

  // Edges
  // Edge n is the n-th rising edge of clk. Inputs for edge n are driven 20%
  // of a period after edge n-1.
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%t ERROR edge %0d: %s", $realtime, edge_count, message);
    end
  endfunction

  // counters 0 to 15 are DROPS, 16 to 31 DISCARDS, 32 STROBE_ERRORS
  function automatic logic [7:0] counter_addr(int k);
    if (k < CHANNELS) return ADDR_DROPS + 8'(4 * k);
    if (k < STROBE_COUNTER) return ADDR_DISCARDS + 8'(4 * (k - CHANNELS));
    return ADDR_STROBE_ERRORS;
  endfunction

  function automatic int counter_of(logic [7:0] addr);
    logic [5:0] word = addr[7:2];
    if (word == ADDR_STROBE_ERRORS[7:2]) return STROBE_COUNTER;
    if (word[5:4] == 2'b10) return int'(word[3:0]);
    if (word[5:4] == 2'b11) return CHANNELS + int'(word[3:0]);
    return -1;
  endfunction

  function automatic string counter_name(int k);
    return register_name(counter_addr(k));
  endfunction

  function automatic string group_name(int group);
    if (group == 0) return "DROPS";
    if (group == 1) return "DISCARDS";
    return "STROBE_ERRORS";
  endfunction

  function automatic int group_of(int k);
    return (k < CHANNELS) ? 0 : (k < STROBE_COUNTER) ? 1 : 2;
  endfunction

  // Event plan
  // Each port carries at most one event per edge. A planned entry wins over
  // the bulk events of the saturation phase.
  typedef struct packed {
    logic       drop;
    logic [3:0] drop_channel;
    logic       discard;
    logic [3:0] discard_channel;
    logic       strobe_error;
  } events_t;

  events_t plan[longint];
  longint plan_end = 0;
  longint bulk_drop_until = 0;
  longint bulk_discard_until = 0;
  longint bulk_strobe_until = 0;
  logic [3:0] bulk_channel = '0;

  function automatic events_t planned(longint at);
    events_t events = '0;
    if (plan.exists(at)) begin
      events = plan[at];
    end
    return events;
  endfunction

  function automatic void place(longint at, int k);
    events_t events = planned(at);
    if (k < CHANNELS) begin
      events.drop = 1'b1;
      events.drop_channel = 4'(k);
    end else if (k < STROBE_COUNTER) begin
      events.discard = 1'b1;
      events.discard_channel = 4'(k - CHANNELS);
    end else begin
      events.strobe_error = 1'b1;
    end
    plan[at] = events;
    if (at > plan_end) plan_end = at;
  endfunction

  // random events on the ports that the plan leaves free, density in per mille
  function automatic void add_noise(longint first, longint last, int density);
    events_t events;
    if (density == 0) return;
    for (longint at = first; at <= last; at++) begin
      events = planned(at);
      if (!events.drop && $urandom_range(0, 999) < density) begin
        events.drop = 1'b1;
        events.drop_channel = 4'($urandom);
      end
      if (!events.discard && $urandom_range(0, 999) < density) begin
        events.discard = 1'b1;
        events.discard_channel = 4'($urandom);
      end
      if (!events.strobe_error && $urandom_range(0, 999) < density) begin
        events.strobe_error = 1'b1;
      end
      plan[at] = events;
    end
    if (last > plan_end) plan_end = last;
  endfunction

  // Request
  // A request raised after edge A-3 passes the two synchronizer flops and
  // is performed at edge A, where the acknowledge rises.
  longint request_edge = -1;
  bit request_open = 1'b0;

  function automatic void request(longint at, bit write, logic [7:0] addr);
    request_edge = at;
    request_open = 1'b1;
    req_write = write;
    req_addr = addr;
    req_wdata = $urandom;
  endfunction

  // Drive the inputs for edge edge_count + 1
  function automatic void drive();
    longint next = edge_count + 1;
    events_t events = '0;
    if (next <= bulk_drop_until) begin
      events.drop = 1'b1;
      events.drop_channel = bulk_channel;
    end
    if (next <= bulk_discard_until) begin
      events.discard = 1'b1;
      events.discard_channel = bulk_channel;
    end
    if (next <= bulk_strobe_until) begin
      events.strobe_error = 1'b1;
    end
    if (plan.exists(next)) begin
      events = plan[next];
      plan.delete(next);
    end
    drop = events.drop;
    drop_channel = events.drop ? events.drop_channel : 4'($urandom);
    discard = events.discard;
    discard_channel = events.discard ? events.discard_channel : 4'($urandom);
    strobe_error = events.strobe_error;
    queue_count = 5'($urandom_range(0, 16));
    fifo_count = 9'($urandom_range(0, 256));
    stage_count = 2'($urandom_range(0, 2));
    if (request_open && !req_async && request_edge - LATENCY == edge_count) begin
      req_async = 1'b1;
    end
    if (req_async && ack === 1'b1) begin
      req_async = 1'b0;
      request_open = 1'b0;
    end
  endfunction

  // Model
  // A read at edge n returns the count before that edge's increment. A clear
  // at edge n leaves 1 if the counter increments at the same edge, else 0.
  logic [15:0] model[COUNTERS];
  register_model registers = new();
  bit ack_seen = 1'b0;
  longint unsigned history[COUNTERS];

  typedef struct {
    longint at;
    int counter;
    bit write;
  } access_t;

  access_t pending[$];

  // coverage, by counter, kind (read, clear) and offset (access edge minus
  // increment edge, plus SPAN)
  int offset_hits[COUNTERS][2][OFFSETS];
  longint reads = 0;
  longint clears = 0;
  longint other_accesses = 0;
  longint runs = 0;
  longint all_ports = 0;
  longint resets = 0;
  longint early_clears = 0;
  int saturated[COUNTERS];
  int held_full[COUNTERS];
  int read_full[COUNTERS];
  int cleared_full[COUNTERS];

  function automatic bit counter_hit(int k);
    if (k < CHANNELS) return drop && drop_channel == 4'(k);
    if (k < STROBE_COUNTER) return discard && discard_channel == 4'(k - CHANNELS);
    return strobe_error;
  endfunction

  function automatic logic [31:0] other_register(logic [7:0] addr);
    if (addr[7:2] == ADDR_STATUS[7:2]) return {4'b0, stage_count, 1'b0, fifo_count, 11'b0, queue_count};
    return registers.read(addr);
  endfunction

  function automatic void check_outputs();
    if (enable !== registers.enable) begin
      fail($sformatf("enable %h, expected %h", enable, registers.enable));
    end
    if (window_length !== registers.window_length || fraction !== registers.fraction) begin
      fail($sformatf("window_length %0d fraction %0d, expected %0d and %0d", window_length, fraction,
                     registers.window_length, registers.fraction));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (threshold[14 * c +: 14] !== registers.threshold[c]) begin
        fail($sformatf("threshold[%0d] %0d, expected %0d", c, threshold[14 * c +: 14], registers.threshold[c]));
      end
    end
  endfunction

  // coverage of accesses that are SPAN edges old
  function automatic void score_pending();
    while (pending.size() > 0 && pending[0].at + SPAN <= edge_count) begin
      access_t entry = pending.pop_front();
      if (entry.at + SPAN == edge_count) begin
        for (int j = 0; j < OFFSETS; j++) begin
          if (history[entry.counter][j]) begin
            offset_hits[entry.counter][entry.write][j]++;
          end
        end
      end
    end
  endfunction

  function automatic void observe();
    bit performed;
    bit hit[COUNTERS];
    int target = -1;
    logic [31:0] expected;

    if (rst_n !== 1'b1) begin
      foreach (model[k]) model[k] = '0;
      foreach (history[k]) history[k] = '0;
      registers.reset();
      pending.delete();
      ack_seen = 1'b0;
      if (ack !== 1'b0) fail("acknowledge high in reset");
      return;
    end

    for (int k = 0; k < COUNTERS; k++) begin
      hit[k] = counter_hit(k);
      history[k] = {history[k][62:0], hit[k]};
    end
    if (drop && discard && strobe_error) all_ports++;
    if (edge_count > bulk_drop_until && edge_count > bulk_discard_until && edge_count > bulk_strobe_until) begin
      if (hit[STROBE_COUNTER] && history[STROBE_COUNTER][1]) runs++;
      if (drop && history[drop_channel][1]) runs++;
      if (discard && history[CHANNELS + discard_channel][1]) runs++;
    end

    performed = ack === 1'b1 && !ack_seen;
    ack_seen = ack === 1'b1;
    if (performed && !request_open) begin
      fail("acknowledge without a request");
    end

    if (performed) begin
      if (edge_count != request_edge) begin
        fail($sformatf("access to %s performed at edge %0d, planned for %0d", register_name(req_addr), edge_count,
                       request_edge));
      end
      target = counter_of(req_addr);
      if (ack_slverr !== 1'b0) begin
        fail($sformatf("%s of %s completed with slverr", access_kind(req_write), register_name(req_addr)));
      end
      if (req_write) begin
        expected = '0;
      end else if (target >= 0) begin
        expected = {16'b0, model[target]};
      end else begin
        expected = other_register(req_addr);
      end
      if (ack_rdata !== expected) begin
        fail($sformatf("%s of %s returned %h, expected %h", access_kind(req_write), register_name(req_addr),
                       ack_rdata, expected));
      end
      if (target >= 0) begin
        pending.push_back('{at: edge_count, counter: target, write: req_write});
        if (req_write) clears++;
        else reads++;
        if (!req_write && model[target] == FULL) read_full[target]++;
        if (req_write && model[target] == FULL) cleared_full[target]++;
      end else begin
        other_accesses++;
        if (req_write) registers.write(req_addr, req_wdata);
      end
    end

    for (int k = 0; k < COUNTERS; k++) begin
      if (performed && req_write && target == k) begin
        model[k] = {15'b0, hit[k]};
      end else if (hit[k]) begin
        if (model[k] == FULL) held_full[k]++;
        else if (model[k] == FULL - 1) saturated[k]++;
        if (model[k] != FULL) model[k]++;
      end
    end

    check_outputs();
    score_pending();
  endfunction

  // Cycle loop
  // The outcome of each edge is observed 10% of a period after it, the
  // trials plan on the event, and the next edge's inputs follow at 20%.
  // The trials wait on the event alone, which keeps the model and the
  // driver in one place.
  event observed;

  initial begin
    forever begin
      @(posedge clk);
      #(observe_delay);
      observe();
      if (errors >= ERROR_LIMIT) finish_run();
      -> observed;
      #(drive_delay - observe_delay);
      drive();
    end
  end

  task automatic next_cycle();
    @(observed);
  endtask

  task automatic wait_idle();
    while (request_open || req_async || ack !== 1'b0 || plan_end >= edge_count + 1 ||
           bulk_drop_until > edge_count || bulk_discard_until > edge_count || bulk_strobe_until > edge_count) begin
      next_cycle();
    end
  endtask

  // waits for the open request to be performed and acknowledged
  task automatic finish_request();
    longint limit = request_edge + 8;
    while (request_open) begin
      if (edge_count > limit) begin
        fail($sformatf("no acknowledge for %s of %s", access_kind(req_write), register_name(req_addr)));
        req_async = 1'b0;
        request_open = 1'b0;
        break;
      end
      next_cycle();
    end
    limit = edge_count + 8;
    while (ack !== 1'b0) begin
      if (edge_count > limit) begin
        fail("acknowledge stays high after the request fell");
        break;
      end
      next_cycle();
    end
  endtask

  // Trials
  // One access to counter k at edge A, with an increment of k at edge
  // A - offset. A run puts that increment among 2 to 6 back-to-back ones.
  // The other counters get random events at the given density.
  task automatic trial(int k, bit write, int offset, bit run, int density);
    longint now;
    longint access_at;
    longint first;
    int length = run ? $urandom_range(2, 6) : 1;
    int lead = $urandom_range(0, length - 1);
    int reach = 1 + offset + lead;
    wait_idle();
    now = edge_count;
    if (reach < LATENCY) reach = LATENCY;
    access_at = now + reach + int'($urandom_range(0, 2));
    first = access_at - offset - lead;
    for (int i = 0; i < length; i++) begin
      place(first + i, k);
    end
    add_noise(now + 1, access_at + SPAN + 1, density);
    request(access_at, write, counter_addr(k) | 8'($urandom_range(0, 3)));
    finish_request();
  endtask

  task automatic single_access(bit write, logic [7:0] addr, int density);
    longint access_at;
    wait_idle();
    access_at = edge_count + LATENCY + $urandom_range(0, 3);
    add_noise(edge_count + 1, access_at + SPAN + 1, density);
    request(access_at, write, addr);
    finish_request();
  endtask

  function automatic int random_offset();
    return int'($urandom_range(0, 2 * SPAN)) - SPAN;
  endfunction

  function automatic int pick_density();
    int pick = $urandom_range(0, 3);
    return (pick == 0) ? 0 : (pick == 1) ? 100 : (pick == 2) ? 500 : 900;
  endfunction

  // every counter, IDENT, STATUS and the configuration
  task automatic sweep(int density);
    for (int k = 0; k < COUNTERS; k++) begin
      single_access(1'b0, counter_addr(k) | 8'($urandom_range(0, 3)), density);
    end
    single_access(1'b0, ADDR_IDENT, density);
    single_access(1'b0, ADDR_STATUS, density);
    single_access(1'b0, ADDR_CONFIG, density);
    single_access(1'b0, ADDR_ENABLE, density);
  endtask

  // THRESHOLD, CONFIG and ENABLE writes between the trials
  task automatic configure();
    int pick = $urandom_range(0, 2);
    logic [7:0] addr = (pick == 0) ? ADDR_CONFIG : (pick == 1) ? ADDR_ENABLE :
                       ADDR_THRESHOLD + 8'(4 * $urandom_range(0, 15));
    single_access(1'b1, addr, pick_density());
    single_access(1'b0, addr, pick_density());
  endtask

  // Core reset in mid-count
  // Every port carries events into the reset, through it and out of it,
  // and counter k counts at the first edge after the release. A request
  // raised in reset waits at the synchronizer and is performed at the third
  // edge after the release, the first that a request can reach.
  task automatic core_reset(bit write);
    int k = $urandom_range(0, COUNTERS - 1);
    int hold = $urandom_range(1, 4);
    longint release_edge;
    wait_idle();
    add_noise(edge_count + 1, edge_count + 3, 900);
    repeat ($urandom_range(1, 3)) next_cycle();
    rst_n = 1'b0;
    resets++;
    add_noise(edge_count + 1, edge_count + hold, 900);
    release_edge = edge_count + hold;
    request(release_edge + LATENCY, write, counter_addr(k));
    req_async = 1'b1;
    repeat (hold) next_cycle();
    rst_n = 1'b1;
    place(release_edge + 1, k);
    for (int i = 2; i <= 4; i++) begin
      if ($urandom_range(0, 1) == 0) place(release_edge + i, k);
    end
    add_noise(release_edge + 1, release_edge + LATENCY + SPAN + 1, 900);
    if (write) early_clears++;
    finish_request();
  endtask

  // Every counter, kind, offset and pattern once, in random order
  task automatic directed_trials();
    int list[$];
    for (int k = 0; k < COUNTERS; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = -SPAN; offset <= SPAN; offset++) begin
          for (int run = 0; run < 2; run++) begin
            list.push_back(((k * 2 + kind) * OFFSETS + offset + SPAN) * 2 + run);
          end
        end
      end
    end
    list.shuffle();
    foreach (list[i]) begin
      int code = list[i];
      int run = code % 2;
      int offset = (code / 2) % OFFSETS - SPAN;
      int kind = (code / (2 * OFFSETS)) % 2;
      int k = code / (4 * OFFSETS);
      trial(k, kind[0], offset, run[0], pick_density());
      if (i % 100 == 99) sweep(pick_density());
      if (i % 40 == 39) configure();
    end
  endtask

  task automatic random_trials_phase();
    for (int i = 0; i < random_trials; i++) begin
      int k = $urandom_range(0, COUNTERS - 1);
      trial(k, $urandom_range(0, 2) == 0, random_offset(), $urandom_range(0, 1), pick_density());
      if (i % 200 == 199) sweep(pick_density());
    end
  endtask

  // Saturation
  // Drops and discards of one channel count every cycle up to BULK_TARGET,
  // with reads along the way, and then go past 0xFFFF in read trials at
  // every offset. A clear at 0xFFFF and a read follow. STROBE_ERRORS goes
  // with channel 0.
  task automatic saturate(int channel);
    int group[$];
    group.push_back(channel);
    group.push_back(CHANNELS + channel);
    if (channel == 0) group.push_back(STROBE_COUNTER);
    wait_idle();
    bulk_channel = 4'(channel);
    bulk_drop_until = edge_count + longint'(BULK_TARGET - model[channel]);
    bulk_discard_until = edge_count + longint'(BULK_TARGET - model[CHANNELS + channel]);
    if (channel == 0) bulk_strobe_until = edge_count + longint'(BULK_TARGET - model[STROBE_COUNTER]);
    while (bulk_drop_until > edge_count + 8 || bulk_discard_until > edge_count + 8 ||
           bulk_strobe_until > edge_count + 8) begin
      longint access_at;
      repeat ($urandom_range(1000, 6000)) next_cycle();
      access_at = edge_count + LATENCY + $urandom_range(0, 3);
      request(access_at, 1'b0, counter_addr(group[$urandom_range(0, group.size() - 1)]));
      finish_request();
    end
    foreach (group[i]) begin
      for (int offset = -SPAN; offset <= SPAN; offset++) begin
        trial(group[i], 1'b0, offset, 1'b1, pick_density());
      end
    end
    foreach (group[i]) begin
      trial(group[i], 1'b1, random_offset(), $urandom_range(0, 1), pick_density());
      trial(group[i], 1'b0, random_offset(), $urandom_range(0, 1), pick_density());
    end
  endtask

  // Summary and verdict
  bit finished = 1'b0;

  function automatic string offset_list(int group, int kind);
    string text = "";
    for (int j = 0; j < OFFSETS; j++) begin
      int total = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        if (group_of(k) == group) total += offset_hits[k][kind][j];
      end
      text = {text, $sformatf(" %0d", total)};
    end
    return text;
  endfunction

  function automatic void check_coverage();
    int missing = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int j = 0; j < OFFSETS; j++) begin
          if (offset_hits[k][kind][j] == 0) begin
            missing++;
            if (missing <= 5) begin
              fail($sformatf("no %s of %s at offset %0d", kind ? "clear" : "read", counter_name(k), j - SPAN));
            end
          end
        end
      end
      if (saturated[k] == 0 || held_full[k] == 0 || read_full[k] == 0 || cleared_full[k] == 0) begin
        fail($sformatf("%s: saturation incomplete (reached %0d, held %0d, read %0d, cleared %0d)", counter_name(k),
                       saturated[k], held_full[k], read_full[k], cleared_full[k]));
      end
    end
    if (runs == 0 || all_ports == 0 || early_clears == 0) begin
      fail("no back-to-back increments, simultaneous events or clear after a core reset");
    end
  endfunction

  function automatic void finish_run();
    int full = 0;
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) check_coverage();
    for (int k = 0; k < COUNTERS; k++) begin
      if (held_full[k] > 0 && cleared_full[k] > 0) full++;
    end
    $display("run seed %0d: %0d clk cycles, %0d errors", seed, edge_count, errors);
    $display("exercised: counter reads %0d, clears %0d, other accesses %0d, back-to-back increments outside the bulk counts %0d, edges with all three ports %0d, counters held at 0xFFFF and cleared %0d of %0d, core resets %0d (%0d with a clear at the third edge after)",
             reads, clears, other_accesses, runs, all_ports, full, COUNTERS, resets, early_clears);
    for (int group = 0; group < 3; group++) begin
      $display("exercised: %s reads at offsets -3..+3:%s, clears:%s", group_name(group), offset_list(group, 0),
               offset_list(group, 1));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("trials=%d", random_trials));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($urandom(seed));
    drive_delay = 0.2 * clk_period;
    observe_delay = 0.1 * clk_period;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    // A two-state start holds no falling edge for the flops' reset, so the
    // reset falls 1 ps in.
    #(0.001);
    rst_n = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    sweep(0);
    directed_trials();
    for (int i = 0; i < 8; i++) begin
      core_reset(i[0]);
      trial($urandom_range(0, COUNTERS - 1), $urandom_range(0, 1), random_offset(), 1'b1, 900);
    end
    sweep(pick_density());
    random_trials_phase();
    for (int c = 0; c < CHANNELS; c++) begin
      saturate(c);
    end
    sweep(pick_density());
    wait_idle();
    finish_run();
  end

endmodule
