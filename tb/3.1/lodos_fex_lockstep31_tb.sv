// Release 3.1 against release 3.0 on the same random stimulus
module lodos_fex_lockstep31_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam realtime PCLK_PHASE = 4.321;
  localparam realtime PCLK_HALF_PERIOD = 10.0;
  localparam realtime EDGE_MARGIN = 0.1;
  localparam int INDEX_SPAN = 1 << 20;
  localparam int WRAP_LEAD_CYCLES = 200000;
  localparam int CLOSING_CYCLES = 200000;
  localparam int COUNTERS = 2 * CHANNELS + 1;
  localparam int STROBE_COUNTER = 2 * CHANNELS;
  localparam int SPAN = 3;
  localparam int OFFSETS = 2 * SPAN + 1;

  // run settings
  int unsigned seed = 1;
  int scan_level = 0;
  longint run_cycles = 400000;
  bit wrap_wanted = 1'b0;
  real clk_period = 6.25;
  real drive_delay;

  // ports, shared inputs
  logic clk = 1'b0;
  logic rst_n;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic ts_sync = 1'b0;
  logic hit_ready = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [7:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  // outputs of each release
  logic [63:0] hit_data_30;
  logic hit_valid_30;
  logic [31:0] apb_prdata_30;
  logic apb_pready_30;
  logic apb_pslverr_30;
  logic [7:0] scan_out_30;

  logic [63:0] hit_data_31;
  logic hit_valid_31;
  logic [31:0] apb_prdata_31;
  logic apb_pready_31;
  logic apb_pslverr_31;
  logic [7:0] scan_out_31;

  r30_lodos_fex release_30 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ts_sync     (ts_sync),
    .hit_data    (hit_data_30),
    .hit_valid   (hit_valid_30),
    .hit_ready   (hit_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata_30),
    .apb_pready  (apb_pready_30),
    .apb_pslverr (apb_pslverr_30),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out_30)
  );

  r31_lodos_fex release_31 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ts_sync     (ts_sync),
    .hit_data    (hit_data_31),
    .hit_valid   (hit_valid_31),
    .hit_ready   (hit_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata_31),
    .apb_pready  (apb_pready_31),
    .apb_pslverr (apb_pslverr_31),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out_31)
  );

  // The master follows release 3.0's handshake. Release 3.1 must give the
  // same outputs at every edge, so either would do.
  lodos_fex_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata_30),
    .apb_pready  (apb_pready_30),
    .apb_pslverr (apb_pslverr_30)
  );

  // error reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // clocks and edges
  longint clk_count = 0;
  longint pclk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  always @(posedge apb_pclk) begin
    pclk_count <= pclk_count + 1;
  end

  // Both clocks run at fixed periods from time 0, so every edge is known in
  // advance. Asynchronous resets keep EDGE_MARGIN from every edge of either
  // clock, so that no outcome depends on the order of events in one time step.
  function automatic bit near_edge(realtime at);
    realtime half = clk_period / 2.0;
    realtime clk_offset = at - half * $floor(at / half);
    realtime pclk_offset = (at - PCLK_PHASE) - PCLK_HALF_PERIOD * $floor((at - PCLK_PHASE) / PCLK_HALF_PERIOD);
    return clk_offset < EDGE_MARGIN || half - clk_offset < EDGE_MARGIN ||
           pclk_offset < EDGE_MARGIN || PCLK_HALF_PERIOD - pclk_offset < EDGE_MARGIN;
  endfunction

  function automatic realtime clear_of_edges(realtime at);
    while (near_edge(at)) begin
      at += EDGE_MARGIN;
    end
    return at;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // exercise counts, from release 3.0's own nets
  longint records = 0;
  longint strobes = 0;
  longint strobe_errors = 0;
  longint syncs = 0;
  longint fifo_full_cycles = 0;
  longint stall_cycles = 0;
  longint drops = 0;
  longint discards = 0;
  longint pileups = 0;
  longint core_resets = 0;
  longint short_core_resets = 0;
  longint apb_resets = 0;
  longint index_wraps = 0;
  longint base_wraps = 0;
  longint strobes_since_reset = 0;
  longint samples_since_base = 0;
  int fifo_fills = 0;
  bit fifo_was_full = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_30.core_rst_n === 1'b1) begin
      if (release_30.fifo_full) begin
        fifo_full_cycles++;
      end
      if (release_30.fifo_full && !fifo_was_full) begin
        fifo_fills++;
      end
      fifo_was_full = release_30.fifo_full;
      if (release_30.stall) begin
        stall_cycles++;
      end
      if (release_30.drop) begin
        drops++;
      end
      if (release_30.discard) begin
        discards++;
      end
      if (release_30.strobe_error) begin
        strobe_errors++;
      end
      if (release_30.sample_strobe) begin
        strobes++;
        if (release_30.sample_index == '0 && strobes_since_reset > 0) begin
          index_wraps++;
        end
        strobes_since_reset++;
        samples_since_base++;
        if (samples_since_base == INDEX_SPAN) begin
          base_wraps++;
        end
      end
      if (ts_sync) begin
        samples_since_base = 0;
      end
    end
  end

  always @(negedge rst_n) begin
    strobes_since_reset = 0;
    samples_since_base = 0;
    fifo_was_full = 1'b0;
  end

  // Counter accesses around increments
  // Counters 0 to 15 are DROPS, 16 to 31 DISCARDS, 32 STROBE_ERRORS. From
  // release 3.0's register file the bench takes each counter's increments
  // and the cycle in which an access to it is performed. Three cycles after
  // the access it counts the increments from three cycles before the access
  // to three after, by offset (access cycle minus increment cycle). The nets
  // are read in the middle of the cycle, where they hold what the next
  // rising edge will take, away from the updates at the edge.
  longint unsigned counter_history[COUNTERS];
  longint offset_hits[3][2][OFFSETS];
  bit read_near[COUNTERS];
  bit cleared_near[COUNTERS];
  longint counter_reads = 0;
  longint counter_clears = 0;
  int hot_counter = STROBE_COUNTER;
  int recent[2][8];
  int recent_fill[2];
  int recent_next[2];
  longint recent_cycle[2] = '{-1000000, -1000000};

  typedef struct {
    longint at;
    int counter;
    bit write;
  } counter_access_t;

  counter_access_t counter_accesses[$];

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

  function automatic int group_of(int k);
    return (k < CHANNELS) ? 0 : (k < STROBE_COUNTER) ? 1 : 2;
  endfunction

  always @(negedge clk) begin
    bit hit;
    int k;
    int kind;
    counter_access_t entry;
    if (rst_n !== 1'b1 || release_30.core_rst_n !== 1'b1) begin
      foreach (counter_history[i]) counter_history[i] = '0;
      counter_accesses.delete();
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        hit = (i < CHANNELS) ? release_30.u_registers.drop_hit[i] :
              (i < STROBE_COUNTER) ? release_30.u_registers.discard_hit[i - CHANNELS] :
              release_30.u_registers.strobe_error;
        counter_history[i] = {counter_history[i][62:0], hit};
        if (hit && $urandom_range(0, 1) == 0) hot_counter = i;
        if (hit && i < STROBE_COUNTER) begin
          kind = group_of(i);
          recent[kind][recent_next[kind]] = i;
          recent_next[kind] = (recent_next[kind] + 1) % 8;
          if (recent_fill[kind] < 8) recent_fill[kind]++;
          recent_cycle[kind] = clk_count;
        end
      end
      if (release_30.u_registers.access) begin
        k = counter_of(release_30.u_registers.req_addr);
        if (k >= 0) begin
          counter_accesses.push_back('{at: clk_count, counter: k, write: release_30.u_registers.req_write});
          if (release_30.u_registers.req_write) counter_clears++;
          else counter_reads++;
        end
      end
      while (counter_accesses.size() > 0 && counter_accesses[0].at + SPAN <= clk_count) begin
        entry = counter_accesses.pop_front();
        if (entry.at + SPAN == clk_count) begin
          for (int j = 0; j < OFFSETS; j++) begin
            if (counter_history[entry.counter][j]) begin
              offset_hits[group_of(entry.counter)][entry.write][j]++;
              if (entry.write) cleared_near[entry.counter] = 1'b1;
              else read_near[entry.counter] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Comparison
  // The hit port and scan_out are compared in the middle of every clk cycle,
  // hit_data only while hit_valid is 1. The APB outputs are compared at both
  // edges of apb_pclk, at the rising one ahead of the designs' updates, as
  // the master samples them.
  bit compare_on = 1'b0;

  always @(negedge clk) begin
    if (compare_on && !finished) begin
      if (hit_valid_30 !== hit_valid_31) begin
        fail($sformatf("hit_valid: release 3.0 %b, release 3.1 %b, clk cycle %0d", hit_valid_30, hit_valid_31,
                       clk_count));
        finish_run();
      end else if (hit_valid_30 === 1'b1 && hit_data_30 !== hit_data_31) begin
        fail($sformatf("hit_data: release 3.0 %h, release 3.1 %h, clk cycle %0d", hit_data_30, hit_data_31,
                       clk_count));
        finish_run();
      end else if (scan_out_30 !== scan_out_31) begin
        fail($sformatf("scan_out: release 3.0 %h, release 3.1 %h, clk cycle %0d", scan_out_30, scan_out_31,
                       clk_count));
        finish_run();
      end
      if (hit_valid_30 === 1'b1 && hit_ready === 1'b1) begin
        records++;
        if (hit_data_30[12]) begin
          pileups++;
        end
      end
    end
  end

  function automatic void compare_apb(string edge_name);
    if ({apb_prdata_30, apb_pready_30, apb_pslverr_30} !== {apb_prdata_31, apb_pready_31, apb_pslverr_31}) begin
      fail($sformatf("APB at the %s edge of apb_pclk cycle %0d: release 3.0 prdata %h pready %b pslverr %b, release 3.1 prdata %h pready %b pslverr %b",
                     edge_name, pclk_count, apb_prdata_30, apb_pready_30, apb_pslverr_30, apb_prdata_31,
                     apb_pready_31, apb_pslverr_31));
      finish_run();
    end
  endfunction

  always @(posedge apb_pclk) begin
    if (compare_on && !finished) begin
      compare_apb("rising");
    end
  end

  always @(negedge apb_pclk) begin
    if (compare_on && !finished) begin
      compare_apb("falling");
    end
  end

  // Channel signals
  // Each channel has a baseline with noise and at most one pulse at a time:
  // a rise over 1 to 3 samples, a linear fall and sometimes an undershoot.
  // A new pulse can start on top of a running one, which retriggers.
  int baseline[CHANNELS];
  int noise[CHANNELS];
  int pulse_age[CHANNELS];
  int pulse_height[CHANNELS];
  int pulse_rise[CHANNELS];
  int pulse_fall[CHANNELS];
  int pulse_under[CHANNELS];

  function automatic void new_baselines();
    for (int c = 0; c < CHANNELS; c++) begin
      baseline[c] = ($urandom_range(0, 9) == 0) ? $urandom_range(0, 4095) : $urandom_range(60, 2500);
      noise[c] = $urandom_range(0, 12);
      pulse_age[c] = -1;
    end
  endfunction

  function automatic logic [11:0] channel_sample(int c, int rate);
    int value;
    int age;
    int rise;
    int fall;
    if ($urandom_range(0, 999) < rate) begin
      pulse_age[c] = 0;
      pulse_height[c] = ($urandom_range(0, 7) == 0) ? $urandom_range(1500, 4000) : $urandom_range(20, 900);
      pulse_rise[c] = $urandom_range(1, 3);
      pulse_fall[c] = $urandom_range(2, 30);
      pulse_under[c] = ($urandom_range(0, 3) == 0) ? $urandom_range(5, 80) : 0;
    end
    value = baseline[c] + int'($urandom_range(0, 2 * noise[c])) - noise[c];
    age = pulse_age[c];
    rise = pulse_rise[c];
    fall = pulse_fall[c];
    if (age >= 0) begin
      if (age < rise) begin
        value += pulse_height[c] * (age + 1) / rise;
      end else if (age < rise + fall) begin
        value += pulse_height[c] * (rise + fall - age) / (fall + 1);
      end else begin
        value -= pulse_under[c];
      end
      pulse_age[c] = (age < rise + fall + 7) ? age + 1 : -1;
    end
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return 12'(value);
  endfunction

  // Traffic phases
  // Each phase draws its pulse rate (per mille per channel and sample),
  // the behaviour of hit_ready, the strobe spacing and the ts_sync rate.
  // Phases with hit_ready low run long enough at a high rate to fill the
  // FIFO and the queue, so that the extractor stalls and windows are
  // dropped. Draining phases then take a record every 25 to 200 cycles, so
  // that windows reach the ring check at every age around its limit and
  // some are discarded. A stale phase fills the FIFO from every channel in
  // 4000 to 6000 cycles with hit_ready low. Then only one to three channels
  // pulse, and hit_ready stays low for 1100 to 2400 cycles and high for 1
  // to 12, so that the queue fills with their windows, waits past the
  // ring's limit and is discarded in a burst soon after each rise. Half of
  // the fill and drain phases also put pulses on one to three channels only,
  // so that their counters increment often.
  typedef enum {READY_HIGH, READY_DUTY, READY_LOW, READY_BURSTS, READY_STALE} ready_mode_t;

  longint phase_left = 0;
  int pulse_rate;
  logic [15:0] focus = '1;
  logic [15:0] stale_focus;
  ready_mode_t ready_mode;
  int ready_duty;
  int ready_run = 0;
  longint ready_rise_cycle = -1000000;
  int strobe_jitter;
  int early_rate;
  int sync_rate;
  int sync_left = 0;
  int since_accepted = 4;
  bit core_reset_busy = 1'b0;
  int strobe_gap = 4;
  bit wrap_hold = 1'b0;

  function automatic void new_phase();
    int pick = $urandom_range(0, 99);
    ready_duty = $urandom_range(50, 950);
    focus = '1;
    if (pick < 25 && $urandom_range(0, 1) == 0) begin
      focus = '0;
      repeat ($urandom_range(1, 3)) focus[$urandom_range(0, 15)] = 1'b1;
    end
    if (pick >= 25 && pick < 45) begin
      ready_mode = READY_STALE;
      stale_focus = '0;
      repeat ($urandom_range(1, 3)) stale_focus[$urandom_range(0, 15)] = 1'b1;
      focus = '1;
      pulse_rate = $urandom_range(60, 200);
      hit_ready = 1'b0;
      ready_run = $urandom_range(4000, 6000);
      ready_rise_cycle = clk_count + ready_run;
      phase_left = $urandom_range(12000, 30000);
    end else if (pick < 15) begin
      ready_mode = READY_LOW;
      pulse_rate = (focus == '1) ? $urandom_range(20, 150) : $urandom_range(60, 250);
      phase_left = $urandom_range(4000, 25000);
    end else if (pick < 25) begin
      ready_mode = READY_DUTY;
      ready_duty = $urandom_range(5, 40);
      pulse_rate = (focus == '1) ? $urandom_range(20, 150) : $urandom_range(60, 250);
      phase_left = $urandom_range(5000, 30000);
    end else begin
      ready_mode = (pick < 55) ? READY_HIGH : (pick < 85) ? READY_DUTY : READY_BURSTS;
      pick = $urandom_range(0, 2);
      pulse_rate = (pick == 0) ? $urandom_range(0, 4) : (pick == 1) ? $urandom_range(5, 40) : $urandom_range(40, 150);
      phase_left = $urandom_range(500, 20000);
    end
    strobe_jitter = ($urandom_range(0, 2) == 0) ? $urandom_range(1, 30) : 0;
    pick = $urandom_range(0, 9);
    early_rate = (pick < 5) ? 0 : (pick < 8) ? $urandom_range(1, 50) : $urandom_range(100, 600);
    sync_rate = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 40);
    if ($urandom_range(0, 4) == 0) begin
      new_baselines();
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_HIGH: hit_ready = 1'b1;
      READY_LOW: hit_ready = 1'b0;
      READY_DUTY: hit_ready = $urandom_range(0, 999) < ready_duty;
      READY_BURSTS: begin
        if (ready_run == 0) begin
          hit_ready = !hit_ready;
          ready_run = $urandom_range(1, hit_ready ? 40 : 600);
        end
        ready_run--;
      end
      READY_STALE: begin
        if (ready_run <= 0) begin
          hit_ready = !hit_ready;
          focus = stale_focus;
          ready_run = hit_ready ? $urandom_range(1, 12) : $urandom_range(1100, 2400);
          if (!hit_ready) ready_rise_cycle = clk_count + ready_run;
        end
        ready_run--;
      end
    endcase
  endfunction

  // smp_valid comes every fourth cycle, or later by the phase's jitter, and
  // in half the phases also early, which the block rejects and counts. One
  // phase in five sends early strobes in 10 to 60% of the cycles, so that
  // the error counter increments in runs. The bench keeps its own idea of
  // the last accepted strobe, which a core reset can upset, and that only
  // moves where the errors fall.
  function automatic void drive_samples();
    bit fire = 1'b0;
    since_accepted++;
    smp_valid = 1'b0;
    if (since_accepted >= strobe_gap) begin
      fire = 1'b1;
      since_accepted = 0;
      strobe_gap = 4;
      if (!wrap_hold && strobe_jitter > 0 && $urandom_range(0, 99) < strobe_jitter) begin
        strobe_gap = $urandom_range(5, 12);
      end
    end else if (early_rate > 0 && !core_reset_busy && $urandom_range(0, 999) < early_rate) begin
      smp_valid = 1'b1;
      smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if ($urandom_range(0, 7) == 0) begin
      smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if (fire) begin
      smp_valid = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        smp_data[12 * c +: 12] = channel_sample(c, focus[c] ? pulse_rate : 0);
      end
    end
  endfunction

  function automatic void drive_sync();
    if (sync_left > 0) begin
      sync_left--;
    end else if (!wrap_hold && sync_rate > 0 && $urandom_range(0, 99999) < sync_rate * 10) begin
      sync_left = ($urandom_range(0, 3) == 0) ? $urandom_range(2, 5) : 1;
      syncs++;
    end
    ts_sync = sync_left > 0;
  endfunction

  // Power-up
  // Both resets fall 1 ps in. A two-state start sees no falling edge of the
  // core's synchronized reset behind them, so both are released once and
  // asserted again, as in the main testbench.
  task automatic power_up_reset();
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    wait_until(clear_of_edges($realtime + 2.0));
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_pclk);
    wait_until(clear_of_edges($realtime + 2.0));
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb.check_enable = 1'b1;
    repeat (8) @(posedge apb_pclk);
    wait_until(clear_of_edges($realtime + 2.0));
    apb_presetn = 1'b1;
    @(posedge clk);
    wait_until(clear_of_edges($realtime + 1.0));
    rst_n = 1'b1;
    compare_on = 1'b1;
  endtask

  // Resets
  // A pulse falls at a random point, clear of the clock edges, and lasts
  // from 1 ns, less than a clk period, up to microseconds.
  function automatic realtime pulse_length();
    int pick = $urandom_range(0, 9);
    if (pick < 4) return 1.0 + $urandom_range(0, 5000) / 1000.0;
    if (pick < 8) return 6.0 + $urandom_range(0, 94000) / 1000.0;
    return 100.0 + $urandom_range(0, 2900000) / 1000.0;
  endfunction

  bit apb_reset_busy = 1'b0;

  // Early strobes pause from the start of a core reset until four cycles
  // after it. With scan_mode at 1 a pulse shorter than a cycle clears the
  // capture unit between two edges, where the sample packer's
  // strobe_spacing assertion does not see it, and an early strobe accepted
  // just after it trips that assertion in both releases.
  task automatic core_reset_pulse();
    realtime fall = clear_of_edges($realtime + $urandom_range(0, 20000) / 1000.0);
    realtime length = pulse_length();
    core_reset_busy = 1'b1;
    wait_until(fall);
    rst_n = 1'b0;
    core_resets++;
    if (length < clk_period) begin
      short_core_resets++;
    end
    wait_until(clear_of_edges(fall + length));
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    core_reset_busy = 1'b0;
  endtask

  task automatic apb_reset_pulse();
    realtime fall = clear_of_edges($realtime + $urandom_range(0, 20000) / 1000.0);
    apb_reset_busy = 1'b1;
    wait_until(fall);
    apb_presetn = 1'b0;
    apb_resets++;
    wait_until(clear_of_edges(fall + pulse_length()));
    apb_presetn = 1'b1;
    apb_reset_busy = 1'b0;
  endtask

  // With +wrap, core resets and ts_sync stop after the first
  // WRAP_LEAD_CYCLES, until both the sample index and the coarse time have
  // passed 2^20, and strobes come every fourth cycle meanwhile.
  always @(posedge clk) begin
    wrap_hold <= wrap_wanted && clk_count >= WRAP_LEAD_CYCLES && (index_wraps == 0 || base_wraps == 0);
  end

  // APB traffic
  // Configuration, thresholds, enables and counter clears, reads of the
  // whole map, refused addresses, and random bits 1:0 and upper bits. Three
  // accesses in ten, and three in four while drops or discards come, are
  // aimed at a counter that is incrementing, half of them clears, so that
  // many land around increments. Half of the CONFIG writes ask for windows
  // of 4 to 8 samples, after which a busy channel offers more often.
  longint apb_writes = 0;
  longint apb_reads = 0;
  longint apb_refused = 0;
  longint apb_abandoned = 0;
  int final_reads = 0;
  bit closing = 1'b0;

  function automatic logic [31:0] threshold_value();
    int pick = $urandom_range(0, 9);
    if (pick < 3) return $urandom_range(8, 150) | ($urandom & 32'hFFFF_C000);
    if (pick < 9) return $urandom_range(150, 1500);
    return $urandom;
  endfunction

  function automatic void count_transfer(apb_transfer_t result);
    if (!result.done) begin
      apb_abandoned++;
    end else begin
      if (result.write) apb_writes++;
      else apb_reads++;
      if (result.slverr) apb_refused++;
    end
  endfunction

  // Drops come for a while once the queue is full, and discards in a burst
  // of about one a cycle from three cycles after hit_ready rises in a stale
  // phase.
  function automatic bit counters_active();
    return clk_count - recent_cycle[0] < 500 || clk_count - recent_cycle[1] < 40;
  endfunction

  function automatic bit burst_due();
    return ready_mode == READY_STALE && hit_ready == 1'b0 && ready_rise_cycle >= clk_count &&
           ready_rise_cycle - clk_count < 60;
  endfunction

  // a counter among the last eight discards or drops, if recent, else the
  // counter that last incremented
  function automatic int target_counter();
    if (clk_count - recent_cycle[1] < 40 && $urandom_range(0, 3) != 0) begin
      return recent[1][$urandom_range(0, recent_fill[1] - 1)];
    end
    if (clk_count - recent_cycle[0] < 300 && $urandom_range(0, 3) != 0) begin
      return recent[0][$urandom_range(0, recent_fill[0] - 1)];
    end
    return hot_counter;
  endfunction

  // One access to DISCARDS of a channel of the stale phase, started so that
  // the core performs it at a random point of the coming burst. The core
  // performs an access about ten cycles after its setup phase.
  longint aimed_accesses = 0;

  task automatic aim_at_burst();
    apb_transfer_t result;
    longint rise = ready_rise_cycle;
    longint start = rise - 8 + $urandom_range(0, 14);
    int channel;
    do channel = $urandom_range(0, 15); while (!stale_focus[channel]);
    while (clk_count < start) @(posedge clk);
    apb.transfer($urandom_range(0, 1), counter_addr(CHANNELS + channel), $urandom, result);
    count_transfer(result);
    aimed_accesses++;
    while (clk_count <= rise + 20) @(posedge clk);
  endtask

  task automatic apb_access();
    apb_transfer_t result;
    int pick = $urandom_range(0, 99);
    bit active = counters_active();
    logic [7:0] low = 8'($urandom_range(0, 3));
    logic [3:0] channel = 4'($urandom);
    bit write = 1'b1;
    logic [7:0] addr;
    logic [31:0] data = $urandom;
    int length;
    if (pick < 30 || (active && pick < 75)) begin
      addr = counter_addr(target_counter());
      write = $urandom_range(0, 1) == 0;
    end else if (pick < 40) begin
      addr = ADDR_THRESHOLD + 8'(4 * channel);
      data = threshold_value();
    end else if (pick < 45) begin
      addr = ADDR_CONFIG;
      length = ($urandom_range(0, 1) == 0) ? $urandom_range(4, 8) : $urandom_range(0, 63);
      data = ($urandom & 32'hFFFF_F8C0) | {21'd0, 3'($urandom), 2'd0, 6'(length)};
    end else if (pick < 48) begin
      addr = ADDR_ENABLE;
      data = ($urandom_range(0, 2) == 0) ? $urandom : 32'h0000_FFFF;
    end else if (pick < 51) begin
      addr = ADDR_STROBE_ERRORS;
    end else if (pick < 57) begin
      addr = (($urandom_range(0, 1) == 0) ? ADDR_DROPS : ADDR_DISCARDS) + 8'(4 * channel);
    end else if (pick < 58) begin
      addr = 8'($urandom);
    end else begin
      write = 1'b0;
      pick = $urandom_range(0, 99);
      if (pick < 20) addr = ADDR_STATUS;
      else if (pick < 45) addr = ADDR_DROPS + 8'(4 * channel);
      else if (pick < 70) addr = ADDR_DISCARDS + 8'(4 * channel);
      else if (pick < 80) addr = ADDR_STROBE_ERRORS;
      else addr = 8'($urandom);
    end
    apb.transfer(write, addr | low, data, result);
    count_transfer(result);
  endtask

  // Once the run's cycles are done, resets stop and every counter is read
  // at least 40 apb_pclk cycles after the last reset, while the core inputs
  // go on.
  task automatic read_every_counter();
    apb_transfer_t result;
    wait (!core_reset_busy && !apb_reset_busy);
    repeat (40) @(posedge apb_pclk);
    for (int k = 0; k < COUNTERS; k++) begin
      apb.transfer(1'b0, counter_addr(k), '0, result);
      if (result.done && !result.slverr) begin
        final_reads++;
      end
    end
  endtask

  // Summary and verdict
  function automatic string offset_list(int group, int kind);
    string text = "";
    for (int j = 0; j < OFFSETS; j++) begin
      text = {text, $sformatf(" %0d", offset_hits[group][kind][j])};
    end
    return text;
  endfunction

  // A run must read and clear counters of all three kinds around their
  // increments, and clear at least one in the cycle of an increment. The
  // make target checks every offset over the whole list of runs.
  function automatic void finish_run();
    int missing_kinds = 0;
    int counters_read_near = 0;
    int counters_cleared_near = 0;
    if (finished) begin
      return;
    end
    for (int group = 0; group < 3; group++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint total = 0;
        for (int j = 0; j < OFFSETS; j++) begin
          total += offset_hits[group][kind][j];
        end
        if (total == 0) missing_kinds++;
      end
    end
    if (offset_hits[0][1][SPAN] + offset_hits[1][1][SPAN] + offset_hits[2][1][SPAN] == 0) begin
      missing_kinds++;
    end
    for (int k = 0; k < COUNTERS; k++) begin
      counters_read_near += read_near[k];
      counters_cleared_near += cleared_near[k];
    end
    finished = 1'b1;
    errors += apb.errors;
    if (errors == 0 && wrap_wanted && index_wraps == 0) begin
      fail("the sample index never passed 2^20");
    end
    if (errors == 0 && wrap_wanted && base_wraps == 0) begin
      fail("the coarse time never passed 2^20");
    end
    if (errors == 0 && (records == 0 || fifo_fills == 0 || stall_cycles == 0 || drops == 0 || discards == 0 ||
                        core_resets == 0 || apb_resets == 0 || missing_kinds > 0)) begin
      fail("the run left part of its traffic out, see the counts");
    end
    if (errors == 0 && final_reads != COUNTERS) begin
      fail($sformatf("%0d of the %0d counters read at the end", final_reads, COUNTERS));
    end
    $display("run scan_mode %0d seed %0d: %0d clk cycles, %0d apb_pclk cycles", scan_level, seed, clk_count,
             pclk_count);
    $display("exercised: records %0d (pileup %0d), strobes %0d, strobe errors %0d, ts_sync %0d, FIFO fills %0d, FIFO-full cycles %0d, stall cycles %0d, drops %0d, discards %0d, core resets %0d (%0d shorter than a cycle), APB resets %0d, APB writes %0d, reads %0d, refused %0d, abandoned %0d, index wraps %0d, coarse time wraps %0d",
             records, pileups, strobes, strobe_errors, syncs, fifo_fills, fifo_full_cycles, stall_cycles, drops,
             discards, core_resets, short_core_resets, apb_resets, apb_writes, apb_reads, apb_refused,
             apb_abandoned, index_wraps, base_wraps);
    $display("exercised: counter reads %0d, clears %0d, accesses aimed at discard bursts %0d, counters read within 3 cycles of their own increment %0d of %0d, cleared %0d of %0d, read at the end %0d",
             counter_reads, counter_clears, aimed_accesses, counters_read_near, COUNTERS, counters_cleared_near,
             COUNTERS, final_reads);
    $display("exercised: DROPS reads at offsets -3..+3:%s, clears:%s", offset_list(0, 0), offset_list(0, 1));
    $display("exercised: DISCARDS reads at offsets -3..+3:%s, clears:%s", offset_list(1, 0), offset_list(1, 1));
    $display("exercised: STROBE_ERRORS reads at offsets -3..+3:%s, clears:%s", offset_list(2, 0),
             offset_list(2, 1));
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
    void'($value$plusargs("scan_mode=%d", scan_level));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("period_ns=%f", clk_period));
    wrap_wanted = $test$plusargs("wrap");
    void'($urandom(seed));
    drive_delay = 0.2 * clk_period;
    scan_mode = scan_level[0];
    new_baselines();
    new_phase();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE);
        forever #(PCLK_HALF_PERIOD) apb_pclk = ~apb_pclk;
      end
    join_none

    power_up_reset();

    fork
      // core inputs, a little after each rising edge of clk
      forever begin
        @(posedge clk);
        #(drive_delay);
        if (clk_count >= run_cycles) begin
          closing = 1'b1;
        end
        if (clk_count >= run_cycles + CLOSING_CYCLES) begin
          fail("the reads at the end did not finish");
          finish_run();
        end
        if (phase_left == 0) begin
          new_phase();
        end
        phase_left--;
        drive_ready();
        drive_samples();
        drive_sync();
      end

      // core resets
      forever begin
        repeat ($urandom_range(20000, 150000)) @(posedge clk);
        if (!wrap_hold && !closing) begin
          core_reset_pulse();
        end
      end

      // APB resets
      forever begin
        repeat ($urandom_range(2000, 20000)) @(posedge apb_pclk);
        if (!closing) begin
          apb_reset_pulse();
        end
      end

      // APB accesses, back to back or after an idle spell, then the reads
      // at the end
      begin
        while (!closing) begin
          if (burst_due()) begin
            aim_at_burst();
          end else begin
            if (!counters_active() && $urandom_range(0, 3) == 0) begin
              repeat ($urandom_range(1, 200)) @(posedge apb_pclk);
            end
            apb_access();
          end
        end
        read_every_counter();
        finish_run();
      end
    join_none
  end

endmodule
