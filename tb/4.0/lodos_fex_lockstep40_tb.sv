// Release 4.0 against release 3.1 on the same random stimulus
module lodos_fex_lockstep40_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam realtime PCLK_PHASE = 4.321;
  localparam realtime PCLK_HALF_PERIOD = 10.0;
  localparam realtime EDGE_MARGIN = 0.1;
  localparam int INDEX_SPAN = 1 << 20;
  localparam int WRAP_LEAD_CYCLES = 200000;
  localparam int CLOSING_CYCLES = 200000;
  localparam int FINAL_CYCLES = 70000;
  localparam int QUIET_CYCLES = 12000;
  localparam int COUNTERS = 2 * CHANNELS + 1;
  localparam int STROBE_COUNTER = 2 * CHANNELS;
  localparam int SPAN = 3;
  localparam int OFFSETS = 2 * SPAN + 1;

  // release 3.1's register map where it differs
  localparam logic [31:0] IDENT_31 = 32'h4C46_5801;
  localparam logic [31:0] STATUS_USED_31 = 32'h0DFF_001F;

  // run settings
  int unsigned seed = 1;
  int scan_level = 0;
  longint run_cycles = 400000;
  bit wrap_wanted = 1'b0;
  bit ready_high = 1'b0;
  int strobe_pause = 1;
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
  logic [63:0] hit_data_31;
  logic hit_valid_31;
  logic [31:0] apb_prdata_31;
  logic apb_pready_31;
  logic apb_pslverr_31;
  logic [7:0] scan_out_31;

  logic [63:0] hit_data_40;
  logic hit_valid_40;
  logic [31:0] apb_prdata_40;
  logic apb_pready_40;
  logic apb_pslverr_40;
  logic [7:0] scan_out_40;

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

  r40_lodos_fex release_40 (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .ts_sync     (ts_sync),
    .hit_data    (hit_data_40),
    .hit_valid   (hit_valid_40),
    .hit_ready   (hit_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata_40),
    .apb_pready  (apb_pready_40),
    .apb_pslverr (apb_pslverr_40),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out_40)
  );

  // The master follows release 3.1's handshake, which release 4.0 must give
  // at every edge. Release 4.0's answers are taken from its pins.
  lodos_fex_apb_master apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata_31),
    .apb_pready  (apb_pready_31),
    .apb_pslverr (apb_pslverr_31)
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

  // exercise counts, from release 3.1's nets unless named
  longint records = 0;
  longint strobes = 0;
  longint strobe_errors = 0;
  longint syncs = 0;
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
  longint full_cycles_31 = 0;
  longint full_cycles_40 = 0;
  int fills_31 = 0;
  int fills_40 = 0;
  bit was_full_31 = 1'b0;
  bit was_full_40 = 1'b0;
  int most_held_40 = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && release_31.core_rst_n === 1'b1) begin
      if (release_31.fifo_full) full_cycles_31++;
      if (release_40.fifo_full) full_cycles_40++;
      if (release_31.fifo_full && !was_full_31) fills_31++;
      if (release_40.fifo_full && !was_full_40) fills_40++;
      was_full_31 = release_31.fifo_full;
      was_full_40 = release_40.fifo_full;
      if (int'(release_40.fifo_count) > most_held_40) begin
        most_held_40 = int'(release_40.fifo_count);
      end
      if (release_31.stall) begin
        stall_cycles++;
      end
      if (release_31.drop) begin
        drops++;
      end
      if (release_31.discard) begin
        discards++;
      end
      if (release_31.strobe_error) begin
        strobe_errors++;
      end
      if (release_31.sample_strobe) begin
        strobes++;
        if (release_31.sample_index == '0 && strobes_since_reset > 0) begin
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
    was_full_31 = 1'b0;
    was_full_40 = 1'b0;
  end

  // Counter accesses around increments
  // Counters 0 to 15 are DROPS, 16 to 31 DISCARDS, 32 STROBE_ERRORS. From
  // release 4.0's register file the bench takes each counter's increments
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
    if (rst_n !== 1'b1 || release_40.core_rst_n !== 1'b1) begin
      foreach (counter_history[i]) counter_history[i] = '0;
      counter_accesses.delete();
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        hit = (i < CHANNELS) ? release_40.u_registers.drop_hit[i] :
              (i < STROBE_COUNTER) ? release_40.u_registers.discard_hit[i - CHANNELS] :
              release_40.u_registers.strobe_error;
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
      if (release_40.u_registers.access) begin
        k = counter_of(release_40.u_registers.req_addr);
        if (k >= 0) begin
          counter_accesses.push_back('{at: clk_count, counter: k, write: release_40.u_registers.req_write});
          if (release_40.u_registers.req_write) counter_clears++;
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

  // Windows lost since the last core reset
  // A drop or a discard shows as an increment at the register file. Each
  // release's losses are tracked apart, and so are the records that each
  // port delivers by channel.
  bit lost_31 = 1'b0;
  bit lost_40 = 1'b0;
  bit diverged = 1'b0;
  longint epochs = 0;
  longint parted_epochs = 0;
  longint parted_first_40 = 0;
  longint matched = 0;
  longint matched_in_epoch = 0;
  longint most_matched = 0;
  longint port_records_31[CHANNELS];
  longint port_records_40[CHANNELS];
  logic [63:0] queue_31[$];
  logic [63:0] queue_40[$];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && release_31.core_rst_n === 1'b1) begin
      if (|release_31.u_registers.drop_hit || |release_31.u_registers.discard_hit) lost_31 = 1'b1;
      if (|release_40.u_registers.drop_hit || |release_40.u_registers.discard_hit) begin
        if (!lost_31 && !lost_40 && !diverged) parted_first_40++;
        lost_40 = 1'b1;
      end
    end
  end

  always @(negedge rst_n) begin
    lost_31 = 1'b0;
    lost_40 = 1'b0;
    diverged = 1'b0;
    matched_in_epoch = 0;
    epochs++;
    queue_31.delete();
    queue_40.delete();
    foreach (port_records_31[c]) port_records_31[c] = 0;
    foreach (port_records_40[c]) port_records_40[c] = 0;
  end

  // Comparison
  // scan_out is compared in the middle of every clk cycle. With hit_ready
  // held 1 the hit port must be equal in every cycle, hit_data while
  // hit_valid is 1, and release 4.0's FIFO must stay empty. With
  // back-pressure the records taken at each port are compared in order,
  // from each core reset up to the first record in which they part, which
  // may only come after a window was lost. The APB outputs are compared at
  // both edges of apb_pclk, at the rising one ahead of the designs' updates,
  // as the master samples them.
  bit compare_on = 1'b0;

  function automatic void compare_records();
    logic [63:0] record_31;
    logic [63:0] record_40;
    while (queue_31.size() > 0 && queue_40.size() > 0) begin
      record_31 = queue_31.pop_front();
      record_40 = queue_40.pop_front();
      if (diverged) continue;
      if (record_31 === record_40) begin
        matched++;
        matched_in_epoch++;
        if (matched_in_epoch > most_matched) most_matched = matched_in_epoch;
      end else if (lost_31 || lost_40) begin
        diverged = 1'b1;
        parted_epochs++;
      end else begin
        fail($sformatf("record %0d since the core reset: release 3.1 %h, release 4.0 %h, and neither lost a window",
                       matched_in_epoch, record_31, record_40));
        finish_run();
      end
    end
  endfunction

  always @(negedge clk) begin
    if (compare_on && !finished) begin
      if (scan_out_31 !== scan_out_40) begin
        fail($sformatf("scan_out: release 3.1 %h, release 4.0 %h, clk cycle %0d", scan_out_31, scan_out_40,
                       clk_count));
        finish_run();
      end
      if (ready_high) begin
        if (hit_valid_31 !== hit_valid_40) begin
          fail($sformatf("hit_valid: release 3.1 %b, release 4.0 %b, clk cycle %0d", hit_valid_31, hit_valid_40,
                         clk_count));
          finish_run();
        end else if (hit_valid_31 === 1'b1 && hit_data_31 !== hit_data_40) begin
          fail($sformatf("hit_data: release 3.1 %h, release 4.0 %h, clk cycle %0d", hit_data_31, hit_data_40,
                         clk_count));
          finish_run();
        end else if (release_40.fifo_count !== '0) begin
          fail($sformatf("release 4.0 holds %0d records in its FIFO with hit_ready held 1, clk cycle %0d",
                         release_40.fifo_count, clk_count));
          finish_run();
        end
      end else if ($isunknown(hit_valid_31) || $isunknown(hit_valid_40)) begin
        fail($sformatf("hit_valid unknown: release 3.1 %b, release 4.0 %b, clk cycle %0d", hit_valid_31,
                       hit_valid_40, clk_count));
        finish_run();
      end
      if (rst_n === 1'b1 && hit_ready === 1'b1) begin
        if (hit_valid_31 === 1'b1) begin
          records++;
          port_records_31[hit_data_31[63:60]]++;
          queue_31.push_back(hit_data_31);
          if (hit_data_31[12]) begin
            pileups++;
          end
        end
        if (hit_valid_40 === 1'b1) begin
          port_records_40[hit_data_40[63:60]]++;
          queue_40.push_back(hit_data_40);
        end
        compare_records();
      end
    end
  end

  // Answers that must agree. IDENT differs by release, and STATUS has
  // another layout. Under back-pressure the FIFO fields differ, and a
  // counter of windows differs once either release has lost one before the
  // core performed the read, which may come before a core reset.
  bit performed_after_loss = 1'b0;

  always @(negedge clk) begin
    if (release_40.u_registers.access === 1'b1) begin
      performed_after_loss = lost_31 || lost_40;
    end
  end

  function automatic bit status_agrees();
    logic [31:0] status_31 = apb_prdata_31;
    logic [31:0] status_40 = apb_prdata_40;
    if ((status_31 & ~STATUS_USED_31) !== '0 || (status_40 & ~STATUS_USED) !== '0) return 1'b0;
    if (!ready_high) return 1'b1;
    return status_31[4:0] == status_40[4:0] && 11'(status_31[24:16]) == status_40[26:16]
           && status_31[27:26] == status_40[29:28];
  endfunction

  function automatic bit answers_agree(logic [7:0] addr);
    logic [7:0] word = {addr[7:2], 2'b00};
    if ({apb_pready_31, apb_pslverr_31} !== {apb_pready_40, apb_pslverr_40}) return 1'b0;
    if (apb_prdata_31 === '0 && apb_prdata_40 === '0) return 1'b1;
    if (word == ADDR_IDENT) return apb_prdata_31 === IDENT_31 && apb_prdata_40 === IDENT_VALUE;
    if (word == ADDR_STATUS) return status_agrees();
    if (!ready_high && word >= ADDR_DROPS && performed_after_loss) return 1'b1;
    return apb_prdata_31 === apb_prdata_40;
  endfunction

  logic [7:0] falling_addr = '0;
  logic [31:0] last_prdata_40 = '0;
  logic last_pslverr_40 = 1'b0;

  function automatic void compare_apb(string edge_name, logic [7:0] addr);
    if (!answers_agree(addr)) begin
      fail($sformatf("APB at the %s edge of apb_pclk cycle %0d, %s: release 3.1 prdata %h pready %b pslverr %b, release 4.0 prdata %h pready %b pslverr %b",
                     edge_name, pclk_count, register_name(addr), apb_prdata_31, apb_pready_31, apb_pslverr_31,
                     apb_prdata_40, apb_pready_40, apb_pslverr_40));
      finish_run();
    end
  endfunction

  always @(posedge apb_pclk) begin
    if (compare_on && !finished) begin
      compare_apb("rising", falling_addr);
    end
  end

  always @(negedge apb_pclk) begin
    if (compare_on && !finished) begin
      compare_apb("falling", apb_paddr);
      check_status_40();
    end
    falling_addr = apb_paddr;
    if (apb_pready_40 === 1'b1) begin
      last_prdata_40 = apb_prdata_40;
      last_pslverr_40 = apb_pslverr_40;
    end
  end

  // STATUS of release 4.0
  // The core reads STATUS in the cycle in which it performs the access. The
  // bench takes the FIFO's and the queue's counts of that cycle and checks
  // the answer at the APB port, at an empty, a partly full and a full FIFO.
  logic [31:0] status_wanted = '0;
  bit status_taken = 1'b0;
  int status_level = 0;
  longint status_reads[3];

  always @(negedge clk) begin
    if (release_40.u_registers.access === 1'b1 && release_40.u_registers.req_write === 1'b0
        && {release_40.u_registers.req_addr[7:2], 2'b00} == ADDR_STATUS) begin
      status_wanted = {2'b00, release_40.stage_count, 1'b0, release_40.fifo_count, 11'd0, release_40.queue_count};
      status_level = (release_40.fifo_count == '0) ? 0 : (release_40.fifo_count == 11'(FIFO_DEPTH)) ? 2 : 1;
      status_taken = 1'b1;
    end
  end

  function automatic void check_status_40();
    if (apb_pready_40 !== 1'b1 || apb_pslverr_40 !== 1'b0 || apb_pwrite !== 1'b0
        || {apb_paddr[7:2], 2'b00} != ADDR_STATUS || !status_taken) begin
      return;
    end
    status_taken = 1'b0;
    status_reads[status_level]++;
    if (apb_prdata_40 !== status_wanted) begin
      fail($sformatf("release 4.0 STATUS %h, its FIFO and queue gave %h when the core read it", apb_prdata_40,
                     status_wanted));
      finish_run();
    end
  endfunction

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
  // With +ready_high every phase holds hit_ready at 1, and the high rates
  // fill the queue, which drops. Otherwise phases with hit_ready low run
  // long enough at a high rate to fill both FIFOs, draining phases take a
  // record now and then, and a stale phase lets the queue wait past the
  // ring's limit, as in release 3.1's lockstep bench. There ts_sync stays 0
  // and CONFIG keeps the run's fraction: both act when a record passes the
  // extractor, which differs between the releases under back-pressure.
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
  logic [2:0] run_fraction;
  bit quiet = 1'b0;

  function automatic void new_phase();
    int pick = $urandom_range(0, 99);
    ready_duty = $urandom_range(50, 950);
    focus = '1;
    if (pick < 25 && $urandom_range(0, 1) == 0) begin
      focus = '0;
      repeat ($urandom_range(1, 3)) focus[$urandom_range(0, 15)] = 1'b1;
    end
    if (pick >= 25 && pick < 45 && !ready_high) begin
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
    sync_rate = ($urandom_range(0, 3) == 0 || !ready_high) ? 0 : $urandom_range(1, 40);
    if ($urandom_range(0, 4) == 0) begin
      new_baselines();
    end
    if (ready_high) begin
      ready_mode = READY_HIGH;
    end
  endfunction

  // the first phase of the final stretch: every channel, hit_ready low until
  // both FIFOs are full and both queues drop
  function automatic void fill_phase();
    new_phase();
    focus = '1;
    ready_mode = READY_LOW;
    pulse_rate = 100;
    phase_left = 30000;
  endfunction

  function automatic void drive_ready();
    if (quiet) begin
      hit_ready = 1'b1;
      return;
    end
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
    end else if (early_rate > 0 && !(core_reset_busy && strobe_pause != 0) && !quiet
                 && $urandom_range(0, 999) < early_rate) begin
      smp_valid = 1'b1;
      smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else if ($urandom_range(0, 7) == 0) begin
      smp_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    if (fire) begin
      smp_valid = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        smp_data[12 * c +: 12] = channel_sample(c, (focus[c] && !quiet) ? pulse_rate : 0);
      end
    end
  endfunction

  function automatic void drive_sync();
    if (sync_left > 0) begin
      sync_left--;
    end else if (!wrap_hold && !quiet && sync_rate > 0 && $urandom_range(0, 99999) < sync_rate * 10) begin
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
  // after it (+strobe_pause=0 lets them run). Release 3.1's strobe_spacing
  // assertion checks the spacing with $past of the strobe: with scan_mode at
  // 1 a pulse shorter than a cycle clears the capture unit between two
  // edges, where the assertion does not see it, and an early strobe
  // accepted just after it trips the assertion in release 3.1. Release 4.0's
  // assertion exempts the first strobe after a reset and needs no pause,
  // but both releases see the same strobes.
  task automatic core_reset_pulse(realtime length);
    realtime fall = clear_of_edges($realtime + $urandom_range(0, 20000) / 1000.0);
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
  // of 4 to 8 samples, after which a busy channel offers more often. In the
  // final stretch of a run with back-pressure no write clears a counter.
  longint apb_writes = 0;
  longint apb_reads = 0;
  longint apb_refused = 0;
  longint apb_abandoned = 0;
  int final_reads = 0;
  bit closing = 1'b0;
  bit no_clears = 1'b0;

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
    apb.transfer(no_clears ? 1'b0 : 1'($urandom_range(0, 1)), counter_addr(CHANNELS + channel), $urandom, result);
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
      if (!ready_high) data[10:8] = run_fraction;
    end else if (pick < 48) begin
      addr = ADDR_ENABLE;
      data = ($urandom_range(0, 2) == 0) ? $urandom : 32'h0000_FFFF;
    end else if (pick < 51) begin
      addr = ADDR_STROBE_ERRORS;
    end else if (pick < 57) begin
      addr = (($urandom_range(0, 1) == 0) ? ADDR_DROPS : ADDR_DISCARDS) + 8'(4 * channel);
    end else if (pick < 58) begin
      addr = 8'($urandom);
      if (!ready_high && {addr[7:2], 2'b00} == ADDR_CONFIG) addr = ADDR_IDENT;
    end else begin
      write = 1'b0;
      pick = $urandom_range(0, 99);
      if (pick < 20) addr = ADDR_STATUS;
      else if (pick < 45) addr = ADDR_DROPS + 8'(4 * channel);
      else if (pick < 70) addr = ADDR_DISCARDS + 8'(4 * channel);
      else if (pick < 80) addr = ADDR_STROBE_ERRORS;
      else addr = 8'($urandom);
    end
    if (no_clears && write && register_model::is_counter(addr)) begin
      write = 1'b0;
    end
    apb.transfer(write, addr | low, data, result);
    count_transfer(result);
  endtask

  // Counters at the end
  // Once the run's cycles are done, resets stop and every counter is read
  // at least 40 apb_pclk cycles after the last reset, while the core inputs
  // go on. With back-pressure a final stretch comes first: one core reset,
  // FINAL_CYCLES of traffic that starts with both FIFOs filling and clears
  // no counter, and QUIET_CYCLES without pulses and with hit_ready high, so
  // that every window offered since the reset has left the port, been
  // dropped or been discarded. Both releases see the same offers, so for
  // every channel records, DROPS and DISCARDS add up to the same number in
  // both, however the two releases split them.
  int final_31[COUNTERS];
  int final_40[COUNTERS];
  longint final_records_31 = 0;
  longint final_records_40 = 0;
  longint final_lost_31 = 0;
  longint final_lost_40 = 0;
  bit balance_checked = 1'b0;

  task automatic read_every_counter();
    apb_transfer_t result;
    wait (!core_reset_busy && !apb_reset_busy);
    repeat (40) @(posedge apb_pclk);
    for (int k = 0; k < COUNTERS; k++) begin
      apb.transfer(1'b0, counter_addr(k), '0, result);
      if (result.done && !result.slverr && !last_pslverr_40) begin
        final_reads++;
        final_31[k] = int'(result.rdata);
        final_40[k] = int'(last_prdata_40);
      end
    end
  endtask

  task automatic final_stretch();
    wait (!core_reset_busy && !apb_reset_busy);
    core_reset_pulse(200.0);
    no_clears = 1'b1;
    fill_phase();
    while (clk_count < run_cycles + FINAL_CYCLES) @(posedge clk);
    quiet = 1'b1;
    while (clk_count < run_cycles + FINAL_CYCLES + QUIET_CYCLES) @(posedge clk);
  endtask

  function automatic void check_balance();
    longint total_31;
    longint total_40;
    for (int c = 0; c < CHANNELS; c++) begin
      total_31 = port_records_31[c] + final_31[c] + final_31[CHANNELS + c];
      total_40 = port_records_40[c] + final_40[c] + final_40[CHANNELS + c];
      final_records_31 += port_records_31[c];
      final_records_40 += port_records_40[c];
      final_lost_31 += final_31[c] + final_31[CHANNELS + c];
      final_lost_40 += final_40[c] + final_40[CHANNELS + c];
      if (total_31 != total_40) begin
        fail($sformatf("channel %0d: release 3.1 %0d records, %0d drops, %0d discards; release 4.0 %0d records, %0d drops, %0d discards",
                       c, port_records_31[c], final_31[c], final_31[CHANNELS + c], port_records_40[c], final_40[c],
                       final_40[CHANNELS + c]));
      end
    end
    if (!diverged && (queue_31.size() > 0 || queue_40.size() > 0)) begin
      fail($sformatf("%0d records of release 3.1 and %0d of release 4.0 without a partner at the end",
                     queue_31.size(), queue_40.size()));
    end
    balance_checked = 1'b1;
  endfunction

  // Summary and verdict
  function automatic string offset_list(int group, int kind);
    string text = "";
    for (int j = 0; j < OFFSETS; j++) begin
      text = {text, $sformatf(" %0d", offset_hits[group][kind][j])};
    end
    return text;
  endfunction

  // A run must read and clear counters around their increments, all three
  // kinds with back-pressure and STROBE_ERRORS with hit_ready held 1, where
  // the queue drops seldom and nothing turns stale, and clear at least one
  // in the cycle of an increment. The make target checks every offset over
  // the whole list of runs.
  function automatic void finish_run();
    int missing_kinds = 0;
    int counters_read_near = 0;
    int counters_cleared_near = 0;
    bit left_out;
    if (finished) begin
      return;
    end
    for (int group = 0; group < 3; group++) begin
      for (int kind = 0; kind < 2; kind++) begin
        longint total = 0;
        for (int j = 0; j < OFFSETS; j++) begin
          total += offset_hits[group][kind][j];
        end
        if (total == 0 && !(ready_high && group != 2)) missing_kinds++;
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
    left_out = records == 0 || drops == 0 || core_resets == 0 || apb_resets == 0 || missing_kinds > 0;
    if (!ready_high) begin
      left_out |= fills_31 == 0 || fills_40 == 0 || stall_cycles == 0 || discards == 0 || parted_epochs == 0 ||
                  matched == 0 || status_reads[0] == 0 || status_reads[1] == 0 || status_reads[2] == 0 ||
                  final_lost_31 == 0 || !balance_checked;
    end
    if (errors == 0 && left_out) begin
      fail("the run left part of its traffic out, see the counts");
    end
    if (errors == 0 && final_reads != COUNTERS) begin
      fail($sformatf("%0d of the %0d counters read at the end", final_reads, COUNTERS));
    end
    $display("run scan_mode %0d seed %0d %s: %0d clk cycles, %0d apb_pclk cycles", scan_level, seed,
             ready_high ? "hit_ready held 1" : "back-pressure", clk_count, pclk_count);
    $display("exercised: records %0d (pileup %0d), strobes %0d, strobe errors %0d, ts_sync %0d, stall cycles %0d, drops %0d, discards %0d, core resets %0d (%0d shorter than a cycle), APB resets %0d, APB writes %0d, reads %0d, refused %0d, abandoned %0d, index wraps %0d, coarse time wraps %0d",
             records, pileups, strobes, strobe_errors, syncs, stall_cycles, drops, discards, core_resets,
             short_core_resets, apb_resets, apb_writes, apb_reads, apb_refused, apb_abandoned, index_wraps,
             base_wraps);
    $display("exercised: FIFO fills release 3.1 %0d (%0d cycles full), release 4.0 %0d (%0d cycles full), most records in release 4.0's FIFO %0d, release 4.0 STATUS reads at empty, partly full and full FIFO %0d %0d %0d",
             fills_31, full_cycles_31, fills_40, full_cycles_40, most_held_40, status_reads[0], status_reads[1],
             status_reads[2]);
    if (!ready_high) begin
      $display("exercised: %0d core resets began a comparison, %0d records compared equal (at most %0d after one reset), %0d comparisons parted after a lost window, %0d of them after release 4.0 lost first",
               epochs, matched, most_matched, parted_epochs, parted_first_40);
      $display("exercised: final stretch, release 3.1 %0d records and %0d windows lost, release 4.0 %0d records and %0d windows lost",
               final_records_31, final_lost_31, final_records_40, final_lost_40);
    end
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
    void'($value$plusargs("strobe_pause=%d", strobe_pause));
    wrap_wanted = $test$plusargs("wrap");
    ready_high = $test$plusargs("ready_high");
    void'($urandom(seed));
    drive_delay = 0.2 * clk_period;
    scan_mode = scan_level[0];
    run_fraction = 3'($urandom_range(1, 7));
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

    // the run's fraction before any traffic, with back-pressure
    if (!ready_high) begin
      apb_transfer_t result;
      apb.transfer(1'b1, ADDR_CONFIG, {21'd0, run_fraction, 2'd0, 6'd36}, result);
    end

    fork
      // core inputs, a little after each rising edge of clk
      forever begin
        @(posedge clk);
        #(drive_delay);
        if (clk_count >= run_cycles) begin
          closing = 1'b1;
        end
        if (clk_count >= run_cycles + FINAL_CYCLES + QUIET_CYCLES + CLOSING_CYCLES) begin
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
          core_reset_pulse(pulse_length());
        end
      end

      // APB resets
      forever begin
        repeat ($urandom_range(2000, 20000)) @(posedge apb_pclk);
        if (!closing) begin
          apb_reset_pulse();
        end
      end

      // the final stretch with back-pressure
      if (!ready_high) begin
        wait (closing);
        final_stretch();
      end

      // APB accesses, back to back or after an idle spell, then the reads
      // at the end
      begin
        while (!closing || (!ready_high && !quiet)) begin
          if (burst_due()) begin
            aim_at_burst();
          end else begin
            if (!counters_active() && $urandom_range(0, 3) == 0) begin
              repeat ($urandom_range(1, 200)) @(posedge apb_pclk);
            end
            apb_access();
          end
        end
        if (!ready_high) begin
          while (clk_count < run_cycles + FINAL_CYCLES + QUIET_CYCLES) @(posedge clk);
        end
        read_every_counter();
        if (!ready_high) begin
          check_balance();
        end
        finish_run();
      end
    join_none
  end

endmodule
