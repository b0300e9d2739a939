// lodos-fex top-level testbench
module lodos_fex_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lodos_fex_tb_pkg::*;

  localparam int PRINT_LIMIT = 20;
  localparam int LATENCY_LIMIT = 32;
  localparam realtime APB_HALF_PERIOD = 10.0;
  localparam realtime APB_PHASE = 4.321;

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  string traffic_case = "duty";
  real period_ns = 7.142;
  bit verbose = 1'b0;
  real drive_delay = 1.4;
  int unsigned seed = 1;

  // ports
  logic clk = 1'b0;
  logic rst_n;
  logic [191:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic ts_sync = 1'b0;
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

  // ---------------------------------------------------------------------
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

  // end-of-run verdicts, printed whatever the count
  function automatic void fail_summary(string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // clocks and cycle count

  longint clk_count = 0;
  longint cycle_origin = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  function automatic longint case_cycle();
    return clk_count - cycle_origin;
  endfunction

  // A rising edge of apb_pclk can be asked for at a given time, at least a
  // period ahead. The low phase before it is stretched by up to one period,
  // as an asynchronous clock may be.
  realtime apb_edge_wanted = -1.0;

  function automatic realtime apb_stretch();
    realtime lead = apb_edge_wanted - $realtime;
    if (apb_edge_wanted < 0.0 || lead >= 3.0 * APB_HALF_PERIOD) begin
      return 0.0;
    end
    apb_edge_wanted = -1.0;
    if (lead < APB_HALF_PERIOD) begin
      fail($sformatf("apb_pclk edge wanted %0.3f ns after a falling edge", lead));
      return 0.0;
    end
    return lead - APB_HALF_PERIOD;
  endfunction

  // inputs change a little after the rising edge
  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // ---------------------------------------------------------------------
  // core reset tracking

  bit core_reset_seen = 1'b0;
  bit monitor_on = 1'b0;
  bit previous_valid = 1'b0;
  bit record_shown = 1'b0;
  logic [63:0] shown_data = '0;
  longint release_count = 0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;

  int resets_with_record = 0;
  int refused_near_reset = 0;

  always @(negedge rst_n) begin
    core_fall_time = $realtime;
    record_shown = 1'b0;
    if (monitor_on && previous_valid) begin
      resets_with_record++;
    end
    if (core_reset_seen) begin
      #(0.1);
      if (hit_valid !== 1'b0) begin
        fail($sformatf("hit_valid %b 0.1 ns after rst_n fell", hit_valid));
      end
    end
    core_reset_seen = 1'b1;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    release_count = clk_count;
  end

  // the core leaves reset two cycles after rst_n rises
  function automatic bit core_in_reset();
    return rst_n !== 1'b1 || clk_count <= release_count + 2;
  endfunction

  // Called at time 0. Both resets fall 1 ps in, before the first clock
  // edge, which clears the reset synchronizers from any start state. A
  // two-state simulator that starts them at 0 sees no falling edge behind
  // them, and the registers behind a closed clock gate keep their start
  // value, so both resets are released once and asserted again.
  task automatic power_up_reset();
    smp_valid = 1'b0;
    smp_data = '0;
    ts_sync = 1'b0;
    hit_ready = 1'b0;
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
    monitor_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // hit port monitor

  bit compare_records = 1'b0;
  bit records_compared = 1'b0;
  bit check_pulse_records = 1'b0;
  bit previous_ready = 1'b0;
  logic [63:0] previous_data = '0;
  int record_count = 0;
  int record_mismatches = 0;
  int channel_records[CHANNELS];
  longint observed_cycle[$];

  // expected records from a case file
  longint expected_cycle[$];
  logic [63:0] expected_data[$];

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%h (channel %0d coarse %0d fine %0d charge %0d pileup %0d baseline %0d)",
                     record, record[63:60], record[59:40], record[39:32],
                     $signed(record[31:13]), record[12], record[11:0]);
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      sample_hit_port();
    end
  end

  function automatic void sample_hit_port();
    if (core_in_reset()) begin
      if (core_reset_seen && hit_valid !== 1'b0) begin
        fail($sformatf("hit_valid %b while the core is in reset", hit_valid));
      end
      previous_valid = 1'b0;
      record_shown = 1'b0;
      return;
    end
    if ($isunknown(hit_valid) || $isunknown(hit_ready)) begin
      fail($sformatf("hit_valid %b hit_ready %b unknown", hit_valid, hit_ready));
      previous_valid = 1'b0;
      return;
    end
    if (previous_valid && !previous_ready) begin
      if (hit_valid !== 1'b1) begin
        fail($sformatf("record %h withdrawn before it was taken", previous_data));
      end else if (hit_data !== previous_data) begin
        fail($sformatf("hit_data changed from %h to %h while waiting for hit_ready", previous_data, hit_data));
      end
    end else if (hit_valid) begin
      new_record(case_cycle(), hit_data);
    end

    // hit_data keeps the last record shown while hit_valid is 0
    if (hit_valid) begin
      shown_data = hit_data;
      record_shown = 1'b1;
    end else if (record_shown && hit_data !== shown_data) begin
      fail($sformatf("hit_data changed from %h to %h while hit_valid is 0", shown_data, hit_data));
      shown_data = hit_data;
    end
    previous_valid = hit_valid;
    previous_ready = hit_ready;
    previous_data = hit_data;
  endfunction

  function automatic void new_record(longint cycle, logic [63:0] record);
    if (compare_records) begin
      if (record_count >= expected_data.size()) begin
        record_mismatches++;
        fail($sformatf("extra record %0d in cycle %0d: %s", record_count, cycle, record_text(record)));
      end else if (cycle != expected_cycle[record_count] || record !== expected_data[record_count]) begin
        record_mismatches++;
        fail($sformatf("record %0d: expected cycle %0d %s, observed cycle %0d %s", record_count,
                       expected_cycle[record_count], record_text(expected_data[record_count]),
                       cycle, record_text(record)));
      end
    end
    if (check_pulse_records) begin
      check_pulse_record(record);
    end
    if (!$isunknown(record[63:60])) begin
      channel_records[record[63:60]]++;
    end
    observed_cycle.push_back(cycle);
    record_count++;
  endfunction

  // ---------------------------------------------------------------------
  // register access helpers

  register_model model = new();
  bit status_idle = 1'b1;

  task automatic read_register(logic [7:0] addr, output logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b0, addr, '0, t);
    if (!t.done) begin
      fail($sformatf("read of %s did not complete", register_name(addr)));
    end else if (t.slverr) begin
      fail($sformatf("read of %s completed with pslverr", register_name(addr)));
    end
    data = t.rdata;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b1, addr, data, t);
    if (!t.done) begin
      fail($sformatf("write of %s did not complete", register_name(addr)));
    end else if (t.slverr) begin
      fail($sformatf("write of %h to %s completed with pslverr", data, register_name(addr)));
    end else begin
      model.write(addr, data);
    end
  endtask

  // Judge a completed transfer against the model: refused addresses must give
  // pslverr and 0, the rest must match. A transfer that met a core reset may
  // end either way, see judge_near_reset.
  function automatic void judge(apb_transfer_t t);
    bit refuse;
    logic [31:0] expected;
    if (t.timeout) begin
      return;
    end
    if (t.aborted) begin
      fail($sformatf("%s of %s abandoned without an APB reset", access_kind(t.write),
                     register_name(t.addr)));
      return;
    end
    refuse = register_model::refused(t.write, t.addr);
    if (t.slverr !== refuse) begin
      fail($sformatf("%s of %s: pslverr %b, expected %b", access_kind(t.write),
                     register_name(t.addr), t.slverr, refuse));
    end
    if (t.slverr) begin
      if (t.rdata !== '0) begin
        fail($sformatf("%s of %s with pslverr returned %h", access_kind(t.write),
                       register_name(t.addr), t.rdata));
      end
      return;
    end
    if (t.write) begin
      model.write(t.addr, t.wdata);
    end else if ({t.addr[7:2], 2'b00} != ADDR_STATUS || status_idle) begin
      expected = model.read(t.addr);
      if (t.rdata !== expected) begin
        fail($sformatf("read of %s: expected %h, observed %h", register_name(t.addr), expected, t.rdata));
      end
    end
  endfunction

  // Outcome of an access that meets a core reset. It must end with pslverr
  // if it started while rst_n was low, or if rst_n fell before the core could
  // have taken its request. The earliest the bridge can raise a request is
  // the edge that samples the setup phase, and the core takes it at the third
  // rising edge of clk after that, behind its two-flop synchronizer. An
  // access that rst_n met later, or that started within five apb_pclk cycles
  // after the release, may end either way. Without pslverr it was performed,
  // so a read returns the value from before the reset, and a write is lost
  // with the rest of the configuration.
  localparam realtime RELEASE_WINDOW = 10.0 * APB_HALF_PERIOD;

  // an access that must be served starts only once the release window is over
  task automatic wait_release_window();
    if (rst_n === 1'b1 && $realtime < core_rise_time + RELEASE_WINDOW) begin
      #(core_rise_time + RELEASE_WINDOW - $realtime);
    end
  endtask

  register_model model_before_reset = new();
  int served_near_reset = 0;

  function automatic realtime earliest_service(realtime setup_edge);
    return next_clk_edge(setup_edge) + 2.0 * period_ns;
  endfunction

  typedef enum {RESET_APART, RESET_STARTED_LOW, RESET_BEFORE_SERVICE, RESET_AFTER_SERVICE,
                RESET_AFTER_RELEASE} reset_meeting_t;

  function automatic reset_meeting_t reset_meeting(apb_transfer_t t);
    bit still_low = core_rise_time < core_fall_time;
    if (core_fall_time < 0.0) return RESET_APART;
    if (t.start_time >= core_fall_time && (still_low || t.start_time < core_rise_time)) return RESET_STARTED_LOW;
    if (t.start_time < core_fall_time && core_fall_time < t.end_time) begin
      if (core_fall_time < earliest_service(t.setup_time)) return RESET_BEFORE_SERVICE;
      return RESET_AFTER_SERVICE;
    end
    if (!still_low && t.start_time >= core_rise_time && t.start_time < core_rise_time + RELEASE_WINDOW) begin
      return RESET_AFTER_RELEASE;
    end
    return RESET_APART;
  endfunction

  function automatic void judge_near_reset(apb_transfer_t t);
    reset_meeting_t meeting;
    string access;
    logic [31:0] expected;
    if (t.timeout) begin
      return;
    end
    access = $sformatf("%s of %s from %t to %t", access_kind(t.write), register_name(t.addr), t.start_time,
                       t.end_time);
    if (t.aborted) begin
      fail($sformatf("%s abandoned without an APB reset", access));
      return;
    end
    meeting = reset_meeting(t);
    if (verbose) begin
      $display("%t %s %h: pslverr %b rdata %h, setup edge %t, rst_n fell %t rose %t, %s", t.end_time, access,
               t.wdata, t.slverr, t.rdata, t.setup_time, core_fall_time, core_rise_time, meeting.name());
    end
    if (meeting == RESET_APART) begin
      judge(t);
      return;
    end
    if (t.slverr) begin
      if (t.rdata !== '0) begin
        fail($sformatf("%s with pslverr returned %h", access, t.rdata));
      end
      if (!register_model::refused(t.write, t.addr)) begin
        refused_near_reset++;
      end
      return;
    end
    if (meeting == RESET_STARTED_LOW || meeting == RESET_BEFORE_SERVICE) begin
      fail($sformatf("%s completed without pslverr, rst_n fell at %t (%s)", access, core_fall_time, meeting.name()));
      return;
    end
    if (meeting == RESET_AFTER_RELEASE) begin
      judge(t);
      return;
    end
    served_near_reset++;
    if (register_model::refused(t.write, t.addr)) begin
      fail($sformatf("%s completed without pslverr", access));
    end else if (!t.write && {t.addr[7:2], 2'b00} != ADDR_STATUS) begin
      expected = model_before_reset.read(t.addr);
      if (t.rdata !== expected) begin
        fail($sformatf("%s, served before rst_n fell at %t: expected %h, observed %h", access, core_fall_time,
                       expected, t.rdata));
      end
    end
  endfunction

  task automatic check_read(logic [7:0] addr);
    apb_transfer_t t;
    apb.transfer(1'b0, addr, $urandom, t);
    judge(t);
  endtask

  task automatic check_write(logic [7:0] addr, logic [31:0] data);
    apb_transfer_t t;
    apb.transfer(1'b1, addr, data, t);
    judge(t);
  endtask

  task automatic check_map();
    for (int a = 0; a < 256; a += 4) begin
      check_read(8'(a));
    end
  endtask

  task automatic check_configuration();
    check_read(ADDR_CONFIG);
    check_read(ADDR_ENABLE);
    for (int c = 0; c < CHANNELS; c++) begin
      check_read(8'(ADDR_THRESHOLD + 4 * c));
    end
  endtask

  // ---------------------------------------------------------------------
  // case files

  int stim_file = 0;
  string stim_name;
  int stim_line_number = 0;
  int expected_latency = -1;
  real expected_figure = -1.0;
  int figure_first = -1;
  int figure_last = -1;
  bit all_ready = 1'b1;
  bit expected_drops_given[CHANNELS];
  bit expected_discards_given[CHANNELS];
  int expected_drops[CHANNELS];
  int expected_discards[CHANNELS];
  bit expected_strobe_errors_given = 1'b0;
  int expected_strobe_errors = 0;

  typedef struct {
    int unsigned ticket;
    bit write;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int line;
    realtime setup_wanted;
  } case_access_t;

  case_access_t case_accesses[$];

  // apbx writes: the cycle in which the core performs each, and whether the
  // model has the cleared counter increment in that cycle
  localparam int EXACT_DELAY = 16;
  longint expected_exact_cycle[$];
  logic [7:0] expected_exact_addr[$];
  bit expected_exact_meets[$];
  case_access_t exact_pending[$];
  longint exact_pending_cycle[$];
  int exact_writes = 0;
  int exact_meets = 0;
  realtime origin_time = 0.0;
  int line_repeat = 1;

  // A loop's cycle lines are kept from its first pass, and the other passes
  // replay them without reading the file.
  typedef struct {
    bit valid;
    bit ready;
    bit sync;
    logic [191:0] data;
    int repeat_count;
  } loop_line_t;

  loop_line_t loop_lines[$];
  int loop_left = 0;
  bit loop_replay = 1'b0;
  int resets_at_first_port_cycle = 0;
  int case_resets = 0;

  function automatic bit blank_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  // next line that is neither empty nor a comment; 0 at the end of the file
  function automatic bit next_line(int file, inout int number, output string line);
    line = "";
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        return 1'b0;
      end
      number++;
      if (!blank_line(line)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit load_expected(string name);
    int file;
    int number = 0;
    string line;
    string keyword;
    string kind;
    longint cycle;
    logic [63:0] data;
    int channel;
    int value;
    real figure;
    int fields;

    expected_cycle.delete();
    expected_data.delete();
    expected_exact_cycle.delete();
    expected_exact_addr.delete();
    expected_exact_meets.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      expected_drops_given[c] = 1'b0;
      expected_discards_given[c] = 1'b0;
      expected_drops[c] = 0;
      expected_discards[c] = 0;
    end
    file = $fopen(name, "r");
    if (file == 0) begin
      fail_summary($sformatf("cannot open %s", name));
      return 1'b0;
    end
    while (!$feof(file) && $fgets(line, file) != 0) begin
      number++;
      if (blank_line(line)) begin
        continue;
      end
      void'($sscanf(line, "%s", keyword));
      if (keyword == "rec") begin
        fields = $sscanf(line, "rec %d %h", cycle, data);
        if (fields != 2) begin
          fail($sformatf("%s line %0d not understood: %s", name, number, line));
        end else begin
          expected_cycle.push_back(cycle);
          expected_data.push_back(data);
        end
      end else if (keyword == "apbx") begin
        if ($sscanf(line, "apbx %d %h %d", cycle, data, value) != 3 || data > 64'hFF || value > 1
            || value < 0) begin
          fail($sformatf("%s line %0d not understood: %s", name, number, line));
        end else begin
          expected_exact_cycle.push_back(cycle);
          expected_exact_addr.push_back(data[7:0]);
          expected_exact_meets.push_back(value[0]);
        end
      end else if (keyword == "lat") begin
        if ($sscanf(line, "lat %d", expected_latency) != 1) begin
          fail($sformatf("%s line %0d not understood: %s", name, number, line));
        end
      end else if (keyword == "fig") begin
        // figure, then the first and last record it is measured over
        if ($sscanf(line, "fig %s %f %d %d", kind, figure, figure_first, figure_last) != 4
            || kind != "window_cycles") begin
          fail($sformatf("%s line %0d not understood: %s", name, number, line));
        end else begin
          expected_figure = figure;
        end
      end else if (keyword == "cnt") begin
        void'($sscanf(line, "cnt %s", kind));
        if (kind == "strobe_errors" && $sscanf(line, "cnt strobe_errors %d", value) == 1) begin
          expected_strobe_errors_given = 1'b1;
          expected_strobe_errors = value;
        end else if (kind == "drops" && $sscanf(line, "cnt drops %d %d", channel, value) == 2
                     && channel >= 0 && channel < CHANNELS) begin
          expected_drops_given[channel] = 1'b1;
          expected_drops[channel] = value;
        end else if (kind == "discards" && $sscanf(line, "cnt discards %d %d", channel, value) == 2
                     && channel >= 0 && channel < CHANNELS) begin
          expected_discards_given[channel] = 1'b1;
          expected_discards[channel] = value;
        end else begin
          fail($sformatf("%s line %0d not understood: %s", name, number, line));
        end
      end else begin
        fail($sformatf("%s line %0d not understood: %s", name, number, line));
      end
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Reads the cfg header and performs its writes. Returns with the first
  // cycle line, or the first event line, in first_line.
  task automatic read_header(output string first_line, output bit found);
    string line;
    string keyword;
    logic [31:0] addr;
    logic [31:0] data;
    found = 1'b0;
    while (next_line(stim_file, stim_line_number, line)) begin
      void'($sscanf(line, "%s", keyword));
      if (keyword != "cfg") begin
        first_line = line;
        found = 1'b1;
        return;
      end
      if ($sscanf(line, "cfg %h %h", addr, data) != 2 || addr > 32'hFF) begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
      end else begin
        write_register(addr[7:0], data);
      end
    end
  endtask

  // Applies one stim line in the current cycle. Returns 1 for a cycle line.
  longint reset_release_cycle = -1;

  function automatic bit apply_line(string line);
    string keyword;
    string hex;
    logic [31:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int valid;
    int ready;
    int sync;
    int length;
    case_access_t access;

    void'($sscanf(line, "%s", keyword));
    // loop bodies hold cycle and rep lines only, and do not nest
    if (loop_left > 0 && keyword != "rep" && keyword != "end" && $sscanf(line, "%d", valid) != 1) begin
      fail($sformatf("%s line %0d: %s inside a loop", stim_name, stim_line_number, keyword));
      return 1'b0;
    end
    if (keyword == "apbx") begin
      if ($sscanf(line, "apbx %h %h", addr, data) != 2 || addr > 32'hFF) begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
        return 1'b0;
      end
      access.write = 1'b1;
      access.line = stim_line_number;
      access.addr = addr[7:0];
      access.data = data;
      access.mask = '0;
      if (expected_exact_cycle.size() == 0) begin
        fail($sformatf("%s line %0d: the expected file lists no more apbx writes", stim_name, stim_line_number));
      end else begin
        if (expected_exact_cycle[0] != case_cycle() + EXACT_DELAY || expected_exact_addr[0] !== access.addr) begin
          fail($sformatf("%s line %0d: apbx of %s for cycle %0d, the expected file has %s in cycle %0d",
                         stim_name, stim_line_number, register_name(access.addr), case_cycle() + EXACT_DELAY,
                         register_name(expected_exact_addr[0]), expected_exact_cycle[0]));
        end
        exact_meets += expected_exact_meets[0];
        void'(expected_exact_cycle.pop_front());
        void'(expected_exact_addr.pop_front());
        void'(expected_exact_meets.pop_front());
      end
      exact_pending.push_back(access);
      exact_pending_cycle.push_back(case_cycle() + EXACT_DELAY);
      return 1'b0;
    end
    if (keyword == "loop") begin
      if ($sscanf(line, "loop %d", length) != 1 || length < 1) begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
        return 1'b0;
      end
      loop_left = length;
      loop_lines.delete();
      return 1'b0;
    end
    if (keyword == "end") begin
      if (loop_left < 1 || loop_lines.size() == 0) begin
        fail($sformatf("%s line %0d: end without a loop body", stim_name, stim_line_number));
        loop_left = 0;
      end else if (loop_left == 1) begin
        loop_left = 0;
      end else begin
        loop_replay = 1'b1;
      end
      return 1'b0;
    end
    if (keyword == "rep") begin
      if ($sscanf(line, "rep %d", length) != 1 || length < 1) begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
        return 1'b0;
      end
      line_repeat = length;
      return 1'b0;
    end
    if (keyword == "apbw" || keyword == "apbr") begin
      access.write = keyword == "apbw";
      access.line = stim_line_number;
      if (access.write && $sscanf(line, "apbw %h %h", addr, data) == 2 && addr <= 32'hFF) begin
        access.addr = addr[7:0];
        access.data = data;
        access.mask = '0;
      end else if (!access.write && $sscanf(line, "apbr %h %h %h", addr, data, mask) == 3 && addr <= 32'hFF) begin
        access.addr = addr[7:0];
        access.data = data;
        access.mask = mask;
      end else begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
        return 1'b0;
      end
      access.setup_wanted = -1.0;
      access.ticket = apb.post(access.write, access.addr, access.write ? access.data : '0);
      case_accesses.push_back(access);
      return 1'b0;
    end
    if (keyword == "rst") begin
      if ($sscanf(line, "rst %d", length) != 1 || length < 1) begin
        fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
        return 1'b0;
      end
      // a record that shows for the first time in this cycle is never sampled
      if (hit_valid === 1'b1 && !(previous_valid && !previous_ready)) begin
        resets_at_first_port_cycle++;
      end
      case_resets++;
      rst_n = 1'b0;
      reset_release_cycle = case_cycle() + longint'(length);
      return 1'b0;
    end
    if ($sscanf(line, "%d %d %d %s", valid, ready, sync, hex) != 4 || hex.len() != 48
        || valid > 1 || ready > 1 || sync > 1 || valid < 0 || ready < 0 || sync < 0
        || $sscanf(hex, "%h", smp_data) != 1) begin
      fail($sformatf("%s line %0d not understood: %s", stim_name, stim_line_number, line));
      return 1'b1;
    end
    smp_valid = valid[0];
    hit_ready = ready[0];
    all_ready &= ready[0];
    ts_sync = sync[0];
    if (loop_left > 0) begin
      loop_lines.push_back('{valid[0], ready[0], sync[0], smp_data, line_repeat});
    end
    return 1'b1;
  endfunction

  // the next cycle, and the end of a rst line's pulse when it is due
  task automatic next_cycle();
    step();
    if (reset_release_cycle >= 0 && case_cycle() >= reset_release_cycle) begin
      rst_n = 1'b1;
      reset_release_cycle = -1;
    end
  endtask

  // Replays the passes after the first, the first line in this cycle. The
  // last line is left in force, with its repeats in line_repeat.
  task automatic replay_loop(inout longint lines);
    int size = loop_lines.size();
    longint total = longint'(loop_left - 1) * size;
    loop_line_t entry;
    for (longint k = 0; k < total; k++) begin
      if (k > 0) begin
        lines += line_repeat;
        if (line_repeat > 1) begin
          #(real'(line_repeat - 1) * period_ns);
        end
        next_cycle();
      end
      entry = loop_lines[k % size];
      smp_valid = entry.valid;
      hit_ready = entry.ready;
      all_ready &= entry.ready;
      ts_sync = entry.sync;
      smp_data = entry.data;
      line_repeat = entry.repeat_count;
    end
    loop_left = 0;
    loop_replay = 1'b0;
    loop_lines.delete();
  endtask

  // An apbx write is performed by the core exactly EXACT_DELAY cycles after
  // its line. The core takes a request in the cycle that starts with the
  // second clk edge after the request rises, and the bridge raises it at the
  // apb_pclk edge that samples the access phase, two edges after the write is
  // posted. So the write is posted just after an apb_pclk edge that is moved
  // into place by stretching the clock's low phase, and the request rises in
  // the middle of the clk cycle two before the wanted one.
  task automatic post_exact_writes();
    case_access_t access;
    longint cycle;
    realtime post_edge;
    while (exact_pending.size() > 0) begin
      access = exact_pending.pop_front();
      cycle = exact_pending_cycle.pop_front();
      post_edge = origin_time + (real'(cycle - 2) + 0.5) * period_ns - 4.0 * APB_HALF_PERIOD;
      if (post_edge - $realtime < 2.0 * APB_HALF_PERIOD || apb_edge_wanted >= 0.0) begin
        fail($sformatf("%s line %0d: no time to align the apbx write", stim_name, access.line));
        continue;
      end
      apb_edge_wanted = post_edge;
      access.setup_wanted = post_edge + 2.0 * APB_HALF_PERIOD;
      fork
        begin
          #(post_edge + 1.0 - $realtime);
          if (apb.completed != apb.posted) begin
            fail($sformatf("%s line %0d: APB busy when the apbx write is due", stim_name, access.line));
          end
          access.ticket = apb.post(1'b1, access.addr, access.data);
          case_accesses.push_back(access);
          exact_writes++;
        end
      join_none
    end
  endtask

  task automatic check_case_accesses();
    apb_transfer_t t;
    foreach (case_accesses[i]) begin
      apb.wait_for(case_accesses[i].ticket, t);
      if (case_accesses[i].setup_wanted >= 0.0 && (t.setup_time > case_accesses[i].setup_wanted + 0.01
                                                   || t.setup_time < case_accesses[i].setup_wanted - 0.01)) begin
        fail($sformatf("%s line %0d: apbx setup phase sampled at %t, wanted at %t", stim_name,
                       case_accesses[i].line, t.setup_time, case_accesses[i].setup_wanted));
      end
      if (!t.done) begin
        fail($sformatf("%s line %0d: access did not complete", stim_name, case_accesses[i].line));
      end else if (t.slverr) begin
        fail($sformatf("%s line %0d: access to %s completed with pslverr", stim_name,
                       case_accesses[i].line, register_name(t.addr)));
      end else if (!t.write && (t.rdata & case_accesses[i].mask) !== case_accesses[i].data) begin
        fail($sformatf("%s line %0d: read of %s: expected %h under mask %h, observed %h", stim_name,
                       case_accesses[i].line, register_name(t.addr), case_accesses[i].data,
                       case_accesses[i].mask, t.rdata));
      end
    end
  endtask

  // After the last line the inputs rest (no sample, hit_ready high) until
  // the port has been quiet for QUIET_CYCLES.
  localparam int QUIET_CYCLES = 100;
  localparam int DRAIN_LIMIT = 20000;

  task automatic drain();
    int quiet = 0;
    int spent = 0;
    while (quiet < QUIET_CYCLES || (expected_cycle.size() > 0 && case_cycle() <= expected_cycle[$])) begin
      step();
      smp_valid = 1'b0;
      ts_sync = 1'b0;
      hit_ready = 1'b1;
      spent++;
      quiet = hit_valid === 1'b1 ? 0 : quiet + 1;
      if (spent > DRAIN_LIMIT) begin
        fail($sformatf("hit port still busy %0d cycles after the last stim line", DRAIN_LIMIT));
        break;
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status !== '0) begin
      fail($sformatf("STATUS %h after the port drained, expected 0", status));
    end
    if (!expected_strobe_errors_given) begin
      fail("the case file gives no strobe_errors count");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!expected_drops_given[c] || !expected_discards_given[c]) begin
        fail($sformatf("the case file gives no drops or discards count for channel %0d", c));
      end
    end
    read_register(ADDR_STROBE_ERRORS, data);
    if (data !== 32'(expected_strobe_errors)) begin
      fail($sformatf("STROBE_ERRORS: expected %0d, observed %0d", expected_strobe_errors, data));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      read_register(8'(ADDR_DROPS + 4 * c), data);
      if (data !== 32'(expected_drops[c])) begin
        fail($sformatf("DROPS[%0d]: expected %0d, observed %0d", c, expected_drops[c], data));
      end
      read_register(8'(ADDR_DISCARDS + 4 * c), data);
      if (data !== 32'(expected_discards[c])) begin
        fail($sformatf("DISCARDS[%0d]: expected %0d, observed %0d", c, expected_discards[c], data));
      end
    end
  endtask

  // Mean cycles per record over the saturated part of the workload, measured
  // on the port between the two records that the case file names.
  task automatic report_window_cycles();
    real observed;
    if (expected_figure < 0.0) begin
      return;
    end
    if (figure_first < 1 || figure_last <= figure_first) begin
      fail_summary("the fig line does not give a valid pair of records");
      return;
    end
    if (observed_cycle.size() < figure_last) begin
      fail_summary($sformatf("window_cycles needs record %0d, only %0d observed", figure_last, observed_cycle.size()));
      return;
    end
    observed = real'(observed_cycle[figure_last - 1] - observed_cycle[figure_first - 1])
               / real'(figure_last - figure_first);
    if (observed > expected_figure + 0.001 || observed < expected_figure - 0.001) begin
      fail_summary($sformatf("window_cycles: case file gives %0.3f, observed %0.3f", expected_figure, observed));
    end
    $display("window_cycles over records %0d to %0d, cycles %0d to %0d", figure_first, figure_last,
             observed_cycle[figure_first - 1], observed_cycle[figure_last - 1]);
    $display("FIGURE window_cycles %0.3f", observed);
  endtask

  task automatic open_case(string name);
    stim_name = {case_dir, "/", name, ".stim"};
    stim_file = $fopen(stim_name, "r");
    if (!load_expected({case_dir, "/", name, ".exp"}) || stim_file == 0) begin
      fail_summary($sformatf("cannot open %s", stim_name));
      finish_run();
    end
  endtask

  // The records match the case file to the cycle, so the file's worst latency
  // is the design's. The limit holds only without back-pressure.
  function automatic void check_latency();
    if (expected_latency < 0) begin
      fail_summary("the case file gives no lat line");
    end else if (all_ready && expected_latency > LATENCY_LIMIT) begin
      fail_summary($sformatf("worst latency %0d cycles, the limit is %0d", expected_latency, LATENCY_LIMIT));
    end else begin
      $display("worst latency %0d cycles", expected_latency);
    end
  endfunction

  // A case-driven run: reset, configuration, one stim line per cycle, drain,
  // then the counters.
  task automatic run_case(string name);
    string line;
    bit found;
    bit cycle_line;
    bit first = 1'b1;
    longint lines = 0;

    open_case(name);
    power_up_reset();
    hit_ready = 1'b1;
    compare_records = 1'b1;
    records_compared = 1'b1;
    read_header(line, found);
    apb.wait_idle();
    steps(16);

    while (found) begin
      cycle_line = 1'b0;
      if (first) begin
        step();
        cycle_origin = clk_count;
        origin_time = $realtime - drive_delay;
        first = 1'b0;
      end
      while (!cycle_line) begin
        cycle_line = apply_line(line);
        if (loop_replay) begin
          replay_loop(lines);
          cycle_line = 1'b1;
        end else if (!cycle_line && !next_line(stim_file, stim_line_number, line)) begin
          fail($sformatf("%s ends with an event line", stim_name));
          found = 1'b0;
          break;
        end
      end
      post_exact_writes();
      lines += line_repeat;
      if (line_repeat > 1) begin
        if (reset_release_cycle >= 0) begin
          fail($sformatf("%s line %0d: rep while rst_n is low", stim_name, stim_line_number));
        end
        // the line holds for its repeats; one wait keeps a long train cheap
        #(real'(line_repeat - 1) * period_ns);
        line_repeat = 1;
      end
      found = next_line(stim_file, stim_line_number, line);
      if (found) begin
        next_cycle();
      end
    end
    $fclose(stim_file);
    if (loop_left > 0) begin
      fail($sformatf("%s ends inside a loop", stim_name));
      loop_left = 0;
    end
    $display("%s: %0d cycle lines", stim_name, lines);

    drain();
    if (rst_n !== 1'b1) begin
      fail("rst_n still low at the end of the stim");
    end
    apb.wait_idle();
    check_case_accesses();
    check_counters();
    compare_records = 1'b0;
    if (record_count < expected_data.size()) begin
      fail_summary($sformatf("%0d records expected, %0d observed; first missing: cycle %0d %s", expected_data.size(),
                     record_count, expected_cycle[record_count], record_text(expected_data[record_count])));
    end
    if (expected_exact_cycle.size() > 0) begin
      fail_summary($sformatf("%0d apbx writes of the expected file never came", expected_exact_cycle.size()));
    end
    if (exact_writes > 0) begin
      $display("%0d apbx writes, each set up at its wanted apb_pclk edge", exact_writes);
      $display("%0d apbx writes clear a counter in a cycle in which it increments", exact_meets);
    end
    if (case_resets > 0) begin
      $display("%0d core resets, %0d of them in the first cycle of a record on the port", case_resets,
               resets_at_first_port_cycle);
    end
    $display("%s: records: %0d expected, %0d observed, %0d wrong", name, expected_data.size(), record_count,
             record_mismatches);
    check_latency();
    report_window_cycles();
  endtask

  // ---------------------------------------------------------------------
  // sample stream for the register and reset runs

  // Channel c gets one sample of PULSE_HEIGHT every pulse_spacing samples,
  // at the indices i with i mod pulse_spacing == c mod pulse_spacing, from
  // pulse_first to pulse_last. Everything else is 0.
  localparam int PULSE_HEIGHT = 2000;
  int pulse_spacing = 8;
  int pulse_first = 20;
  int pulse_last = -1;
  int sample_index = 0;
  int pulse_offers[CHANNELS];
  bit pulse_seen[CHANNELS][int];

  function automatic logic [191:0] pulse_samples(int index);
    logic [191:0] samples = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (index >= pulse_first && index <= pulse_last && index % pulse_spacing == c % pulse_spacing) begin
        samples[12 * c +: 12] = 12'(PULSE_HEIGHT);
        pulse_offers[c]++;
      end
    end
    return samples;
  endfunction

  // one sample period of four cycles, with an extra rejected strobe if asked
  task automatic sample_period(bit extra_strobe);
    step();
    smp_valid = 1'b1;
    smp_data = pulse_samples(sample_index);
    sample_index++;
    step();
    smp_valid = extra_strobe;
    smp_data = '0;
    step();
    smp_valid = 1'b0;
    step();
  endtask

  // smp_valid high for count cycles in a row. One long delay in place of a
  // step per cycle keeps the long train cheap; it ends half a cycle early so
  // that the last step lands on the drive point.
  task automatic strobe_train(int count);
    step();
    smp_valid = 1'b1;
    #((real'(count) - 0.5) * period_ns);
    step();
    smp_valid = 1'b0;
  endtask

  // With window_length 4, fraction 4 and a zero baseline between pulses a
  // pulse record is fixed: the first pulse of a channel has a zero pre-trigger
  // mean, every later one sees the pulse before it in its pre-trigger samples.
  function automatic void check_pulse_record(logic [63:0] record);
    int channel = int'(record[63:60]);
    int index = int'(record[59:40]) + 1;
    bit first_pulse = index < pulse_first + pulse_spacing;
    logic [63:0] expected;
    if (index % pulse_spacing != channel % pulse_spacing || index < pulse_first || index > pulse_last
        || pulse_seen[channel].exists(index)) begin
      fail($sformatf("record %s matches no pulse, or one already reported", record_text(record)));
      return;
    end
    pulse_seen[channel][index] = 1'b1;
    expected = {record[63:40], first_pulse ? 8'd128 : 8'd144, first_pulse ? 19'd2000 : 19'd1000, 1'b0,
                first_pulse ? 12'd0 : 12'd250};
    if (record !== expected) begin
      fail($sformatf("pulse record: expected %s, observed %s", record_text(expected), record_text(record)));
    end
  endfunction

  // ---------------------------------------------------------------------
  // run regs

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] config_values[$] = '{32'h0, 32'h1, 32'h3, 32'h4, 32'h5, 32'h1F, 32'h20, 32'h21, 32'h3F,
                                      32'h0000_0710, 32'h0000_0108, 32'hFFFF_FFFF, 32'hFFFF_F8C0,
                                      32'h0000_0218, 32'h0000_0305, 32'h0000_0506, 32'h0000_0620};
    int offers;
    int taken;
    int drops;
    int discards;
    int total_drops = 0;
    int total_discards = 0;

    power_up_reset();
    hit_ready = 1'b1;
    model.reset();

    // reset values
    check_map();

    // refused writes, then nothing changed
    check_write(ADDR_IDENT, $urandom);
    check_write(ADDR_STATUS, $urandom);
    for (int a = 'h14; a < 'h40; a += 4) begin
      check_write(8'(a), $urandom);
    end
    check_map();

    // CONFIG clamping and field masks
    foreach (config_values[i]) begin
      check_write(ADDR_CONFIG, config_values[i]);
      check_read(ADDR_CONFIG);
    end
    repeat (8) begin
      check_write(ADDR_CONFIG, $urandom);
      check_read(ADDR_CONFIG);
    end

    // ENABLE and THRESHOLD, each channel its own value
    foreach (config_values[i]) begin
      check_write(ADDR_ENABLE, config_values[i] ^ 32'hA5A5_5A5A);
      check_read(ADDR_ENABLE);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_write(8'(ADDR_THRESHOLD + 4 * c), 32'hFFFF_C000 | (32'h0123 * (c + 1)));
    end
    check_map();
    for (int c = 0; c < CHANNELS; c++) begin
      check_write(8'(ADDR_THRESHOLD + 4 * c), ~(32'h0123 * (c + 1)));
    end
    check_map();

    // byte address bits 1:0 are ignored
    check_write(8'h05, 32'h0000_0311);
    check_read(8'h06);
    check_write(8'h4B, 32'h0000_1234);
    check_read(8'h49);
    check_read(8'h07);

    // counters accept a write and stay 0
    check_write(ADDR_STROBE_ERRORS, $urandom);
    check_write(8'(ADDR_DROPS + 4 * ($urandom % 16)), $urandom);
    check_write(8'(ADDR_DISCARDS + 4 * ($urandom % 16)), $urandom);
    check_map();

    // Pulses on every channel, window_length 4, with hit_ready low: the FIFO
    // and output stage fill, the extractor stops, the queue fills and drops.
    // The queued windows then age past their ring and are discarded once
    // hit_ready rises.
    check_write(ADDR_CONFIG, 32'h0000_0404);
    check_write(ADDR_ENABLE, 32'h0000_FFFF);
    for (int c = 0; c < CHANNELS; c++) begin
      check_write(8'(ADDR_THRESHOLD + 4 * c), 32'd100);
    end
    apb.wait_idle();
    pulse_spacing = 8;
    pulse_first = 20;
    pulse_last = 419;
    sample_index = 0;
    check_pulse_records = 1'b1;
    step();
    hit_ready = 1'b0;
    repeat (420) sample_period(1'b0);
    repeat (20) sample_period(1'b0);

    status_idle = 1'b0;
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0900_0010) begin
      fail($sformatf("STATUS %h under back-pressure, expected 09000010 (2 in the output stage, 256 in the FIFO, 16 queued)", data));
    end
    repeat (300) sample_period(1'b0);
    step();
    hit_ready = 1'b1;
    repeat (150) sample_period(1'b0);
    status_idle = 1'b1;
    check_read(ADDR_STATUS);

    for (int c = 0; c < CHANNELS; c++) begin
      read_register(8'(ADDR_DROPS + 4 * c), data);
      drops = int'(data);
      read_register(8'(ADDR_DISCARDS + 4 * c), data);
      discards = int'(data);
      offers = pulse_offers[c];
      taken = channel_records[c];
      if (taken + drops + discards != offers) begin
        fail($sformatf("channel %0d: %0d windows, but %0d records, %0d drops and %0d discards", c, offers, taken,
                       drops, discards));
      end
      model.drops[c] = 16'(drops);
      model.discards[c] = 16'(discards);
      total_drops += drops;
      total_discards += discards;
    end
    $display("back-pressure: %0d records, %0d drops, %0d discards", record_count, total_drops, total_discards);
    if (total_drops == 0 || total_discards == 0) begin
      fail_summary("the back-pressure phase gave no drop or no discard");
    end
    check_map();

    // a write clears its own counter only
    for (int c = 0; c < CHANNELS; c += 5) begin
      check_write(8'(ADDR_DROPS + 4 * c), $urandom);
      check_write(8'(ADDR_DISCARDS + 4 * (15 - c)), $urandom);
    end
    check_map();

    // STROBE_ERRORS counts exactly the rejected strobes
    check_pulse_records = 1'b0;
    pulse_last = -1;
    repeat (10) sample_period(1'b1);
    model.strobe_errors = 16'd10;
    steps(4);
    check_read(ADDR_STROBE_ERRORS);
    strobe_train(11);
    model.strobe_errors += 16'd8;
    steps(4);
    check_read(ADDR_STROBE_ERRORS);
    check_write(ADDR_STROBE_ERRORS, 32'h0);
    check_read(ADDR_STROBE_ERRORS);

    // and stops at 0xFFFF: 87,400 cycles of smp_valid reject 65,550 strobes
    strobe_train(87400);
    model.strobe_errors = 16'hFFFF;
    steps(4);
    check_read(ADDR_STROBE_ERRORS);
    check_write(ADDR_STROBE_ERRORS, $urandom);
    check_map();
  endtask

  // ---------------------------------------------------------------------
  // run apb_core_reset

  bit stream_stop = 1'b0;
  bit stream_running = 1'b0;
  int stream_count = 0;

  function automatic logic [7:0] random_address();
    case ($urandom % 9)
      0: return ADDR_IDENT;
      1: return ADDR_CONFIG;
      2: return ADDR_ENABLE;
      3: return ADDR_STATUS;
      4: return 8'(8'h14 + 4 * ($urandom % 11));
      5: return ADDR_STROBE_ERRORS;
      6: return 8'(ADDR_DROPS + 4 * ($urandom % 16));
      7: return 8'(ADDR_DISCARDS + 4 * ($urandom % 16));
      default: return 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
    endcase
  endfunction

  function automatic logic [31:0] random_write_data(logic [7:0] addr);
    if (addr == ADDR_CONFIG) return {21'd0, 3'($urandom), 2'd0, 6'($urandom)};
    return $urandom;
  endfunction

  // back-to-back random accesses until stream_stop
  task automatic access_stream();
    apb_transfer_t t;
    bit write;
    logic [7:0] addr;
    stream_running = 1'b1;
    while (!stream_stop) begin
      write = 1'($urandom_range(0, 1));
      addr = random_address();
      apb.transfer(write, addr, random_write_data(addr), t);
      judge_near_reset(t);
      stream_count++;
    end
    stream_running = 1'b0;
  endtask

  task automatic core_reset_pulse(real length);
    rst_n = 1'b0;
    model_before_reset = model.copy();
    model.reset();
    #(length);
    rst_n = 1'b1;
  endtask

  int extra_strobes = 0;

  // Pulses 128 samples apart give a few records, and hit_ready high in one
  // sample period of twenty keeps them waiting on the port most of the time,
  // so that resets meet a record there. Extra strobes are rejected and
  // counted.
  task automatic background_samples();
    bit extra;
    pulse_spacing = 128;
    pulse_first = 20;
    pulse_last = 32'h7FFF_FFFF;
    forever begin
      extra = extra_strobes > 0;
      if (extra) begin
        extra_strobes--;
      end
      sample_period(extra);
      hit_ready = ($urandom % 20) == 0;
    end
  endtask

  // first rising edge of clk after a time
  function automatic realtime next_clk_edge(realtime after);
    return period_ns * ($floor(after / period_ns - 0.5) + 1.5);
  endfunction

  // time since the last rising edge of clk, in eighths of a period
  localparam int PHASE_BINS = 8;

  function automatic int clk_phase_bin(realtime at);
    realtime phase = at - (next_clk_edge(at) - period_ns);
    int bin = int'($floor(phase / period_ns * PHASE_BINS));
    return bin < 0 ? 0 : bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
  endfunction

  // A 3 ns rst_n pulse just after the apb_pclk edge that raises a write's
  // request. The bridge drops the request only at the next apb_pclk edge,
  // and with the clk phase picked here the core leaves reset and samples the
  // request while it is still high. The core must not serve it after its
  // reset, so the register keeps its reset value.
  localparam realtime PULSE_DELAY = 0.2;
  localparam realtime SHORT_PULSE = 3.0;

  task automatic stale_request_pulses();
    apb_transfer_t t;
    int unsigned ticket;
    logic [7:0] addr;
    realtime request_edge;
    int aligned = 0;
    repeat (24) begin
      addr = 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
      repeat (4) @(posedge apb_pclk);

      // A write posted just after an edge starts at the drive point and
      // raises its request two edges later. Pick an edge for which the core's
      // third clk edge after the release falls before the next apb_pclk edge.
      for (int k = 0; k < 20; k++) begin
        @(posedge apb_pclk);
        request_edge = $realtime + 4.0 * APB_HALF_PERIOD;
        if (next_clk_edge(request_edge + PULSE_DELAY + SHORT_PULSE) + 2.0 * period_ns
            < request_edge + 2.0 * APB_HALF_PERIOD - 0.3) begin
          aligned++;
          break;
        end
      end
      #(1.0);
      ticket = apb.post(1'b1, addr, 32'h1000 + $urandom_range(0, 32'hFFF));
      repeat (2) @(posedge apb_pclk);
      #(PULSE_DELAY);
      core_reset_pulse(SHORT_PULSE);
      apb.wait_for(ticket, t);
      judge_near_reset(t);
      steps(4);
      wait_release_window();
      check_read(addr);
    end
    check_configuration();
    $display("%0d of 24 short pulses fell where the core could see a request from before its reset", aligned);
  endtask

  // rst_n falls at every point of a THRESHOLD read and write, from before the
  // setup phase to after the completion, 1 ns apart and 0.1 ns before every
  // apb_pclk edge. The trials start at unrelated clk phases. The register
  // holds a value other than its reset value, so a read served before the
  // reset is told apart from one served after it.
  localparam realtime SWEEP_STEP = 1.0;
  localparam realtime SWEEP_SPAN = 200.0;
  localparam realtime SWEEP_FIRST = 0.9;
  localparam realtime SWEEP_SETTLE = 80.0;

  typedef enum {FALL_BEFORE_SERVICE, FALL_AFTER_SERVICE, FALL_COMPLETING_CYCLE, FALL_BEFORE_EDGE,
                FALL_AFTER_COMPLETION} fall_point_t;

  int sweep_falls[2][2][5];
  int sweep_errors[2][2][5];
  int sweep_phases[PHASE_BINS];
  int sweep_trial = 0;

  // One access met by one rst_n pulse. With to_pready set, the fall comes
  // that long after apb_pready rises, otherwise that long after the apb_pclk
  // edge ahead of the setup phase.
  task automatic core_reset_trial(bit write, int pulse_kind, realtime pulse, realtime offset, bit to_pready);
    apb_transfer_t t;
    int unsigned ticket;
    logic [7:0] addr;
    logic [31:0] held;
    realtime fall;
    realtime completing_edge;
    fall_point_t point;
    string access;

    addr = 8'(ADDR_THRESHOLD + 4 * (sweep_trial % CHANNELS));
    held = 32'h1000 + sweep_trial;
    check_write(addr, held);
    @(posedge apb_pclk);
    fork
      begin
        #(1.0);
        ticket = apb.post(write, addr, write ? 32'h2000 + sweep_trial : '0);
      end
      begin
        if (to_pready) begin
          @(posedge apb_pready);
        end
        #(offset);
        fall = $realtime;
        sweep_phases[clk_phase_bin(fall)]++;
        core_reset_pulse(pulse);
      end
    join
    apb.wait_for(ticket, t);
    access = $sformatf("%s of %s from %t to %t, rst_n fell at %t", access_kind(write), register_name(addr),
                       t.start_time, t.end_time, fall);

    // where the fall landed
    completing_edge = t.end_time;
    if (!t.done) begin
      fail($sformatf("%s did not complete", access));
      point = FALL_AFTER_COMPLETION;
    end else if (fall > completing_edge) begin
      point = FALL_AFTER_COMPLETION;
    end else if (fall < earliest_service(t.setup_time)) begin
      point = FALL_BEFORE_SERVICE;
    end else if (completing_edge - fall < 0.15) begin
      point = FALL_BEFORE_EDGE;
    end else if (completing_edge - fall < 2.0 * APB_HALF_PERIOD) begin
      point = FALL_COMPLETING_CYCLE;
    end else begin
      point = FALL_AFTER_SERVICE;
    end
    sweep_falls[write][pulse_kind][point]++;
    if (t.done && t.slverr) begin
      sweep_errors[write][pulse_kind][point]++;
    end

    // outcome
    if (t.done) begin
      if (t.slverr && t.rdata !== '0) begin
        fail($sformatf("%s: pslverr with read data %h", access, t.rdata));
      end
      if (point == FALL_AFTER_COMPLETION && t.slverr) begin
        fail($sformatf("%s: pslverr although the access completed first", access));
      end
      if (point == FALL_BEFORE_SERVICE && !t.slverr) begin
        fail($sformatf("%s: no pslverr although the core could not have served it yet", access));
      end
      if (!t.slverr && !write && t.rdata !== held) begin
        fail($sformatf("%s: read %h, expected %h from before the reset", access, t.rdata, held));
      end
    end

    // a write never survives the reset, and is never served after it
    #(SWEEP_SETTLE);
    wait_release_window();
    check_read(addr);
    sweep_trial++;
  endtask

  task automatic core_reset_sweep();
    realtime pulses[2] = '{3.0, 60.0};
    realtime in_cycle[3] = '{0.1, 10.0, 19.9};
    string names[5] = '{"before service", "after service", "completing cycle", "0.1 ns before the edge",
                        "after completion"};
    int phases_met = 0;
    for (int write = 0; write < 2; write++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; SWEEP_FIRST + step * SWEEP_STEP < SWEEP_SPAN; step++) begin
          core_reset_trial(1'(write), kind, pulses[kind], SWEEP_FIRST + step * SWEEP_STEP, 1'b0);
        end
        // inside the cycle in which apb_pready is high, 0.1 ns after its
        // edge, in the middle and 0.1 ns before the edge that completes
        foreach (in_cycle[i]) begin
          repeat (4) core_reset_trial(1'(write), kind, pulses[kind], in_cycle[i], 1'b1);
        end
      end
    end
    for (int write = 0; write < 2; write++) begin
      for (int kind = 0; kind < 2; kind++) begin
        $display("core reset sweep, %s, %0.1f ns pulse:", access_kind(1'(write)), pulses[kind]);
        for (int point = 0; point < 5; point++) begin
          $display("  %-24s %4d falls, %4d with pslverr", names[point], sweep_falls[write][kind][point],
                   sweep_errors[write][kind][point]);
          if (sweep_falls[write][kind][point] == 0) begin
            fail_summary($sformatf("core reset sweep: no %s fall %s", access_kind(1'(write)), names[point]));
          end
        end
      end
    end
    foreach (sweep_phases[i]) begin
      phases_met += sweep_phases[i] > 0;
    end
    $display("falls in %0d of %0d eighths of the clk period", phases_met, PHASE_BINS);
    if (phases_met < PHASE_BINS) begin
      fail_summary("core reset sweep: falls miss part of the clk period");
    end
    check_configuration();
  endtask

  task automatic test_apb_core_reset();
    apb_transfer_t t;
    int burst;
    real gap;
    logic [7:0] addr;
    bit write;
    int first_cycle_checks = 0;

    power_up_reset();
    model.reset();
    status_idle = 1'b0;
    fork
      background_samples();
    join_none

    for (int iteration = 0; iteration < 40; iteration++) begin
      // quiet: configuration and a counted strobe burst
      repeat (3) begin
        addr = $urandom_range(0, 1) == 1 ? ADDR_CONFIG : 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
        check_write(addr, random_write_data(addr));
      end
      check_write(ADDR_ENABLE, $urandom);
      burst = 1 + $urandom % 3;
      extra_strobes = burst;
      wait (extra_strobes == 0);
      model.strobe_errors += 16'(burst);
      steps(8);
      check_read(ADDR_STROBE_ERRORS);
      for (int c = 0; c < CHANNELS; c++) begin
        check_read(8'(ADDR_DROPS + 4 * c));
        check_read(8'(ADDR_DISCARDS + 4 * c));
      end

      // a reset pulse of 3 to 100 ns at a random phase
      gap = real'($urandom_range(0, 400)) + real'($urandom_range(0, 999)) / 1000.0;
      if (iteration % 2 == 0) begin
        // against the back-to-back stream
        stream_stop = 1'b0;
        fork
          access_stream();
        join_none
        #(gap);
        core_reset_pulse(3.0 + real'($urandom_range(0, 97000)) / 1000.0);
        #(real'($urandom_range(0, 600)));
        stream_stop = 1'b1;
        wait (!stream_running);
      end else begin
        // with the bus idle, then an access posted in the release instant
        #(gap);
        core_reset_pulse(3.0 + real'($urandom_range(0, 97000)) / 1000.0);
        write = 1'($urandom_range(0, 1));
        addr = write ? ADDR_CONFIG : 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
        apb.transfer(write, addr, random_write_data(addr), t);
        if (!t.slverr) begin
          first_cycle_checks++;
        end
        judge_near_reset(t);
        wait_release_window();
        check_read(ADDR_CONFIG);
      end
      wait_release_window();
      check_configuration();
      check_read(ADDR_IDENT);
    end
    stale_request_pulses();
    $display("%0d accesses in the stream, %0d first accesses after a release completed without pslverr",
             stream_count, first_cycle_checks);
    $display("%0d accesses met by a core reset ended with pslverr, %0d were served", refused_near_reset,
             served_near_reset);
    core_reset_sweep();
    $display("%0d of 40 resets met a record on the port", resets_with_record);
  endtask

  // ---------------------------------------------------------------------
  // run apb_reset

  bit apb_reset_active = 1'b0;
  bit apb_traffic_stop = 1'b0;
  int apb_resets = 0;

  // reads and same-value writes of the configuration, checked against the model
  task automatic configuration_traffic();
    apb_transfer_t t;
    logic [7:0] addr;
    bit write;
    while (!apb_traffic_stop) begin
      wait (!apb_reset_active && apb_presetn === 1'b1);
      write = 1'($urandom_range(0, 1));
      case ($urandom % 4)
        0: addr = ADDR_CONFIG;
        1: addr = ADDR_ENABLE;
        2: addr = ADDR_IDENT;
        default: addr = 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
      endcase
      if (addr == ADDR_IDENT) begin
        write = 1'b0;
      end
      apb.transfer(write, addr, model.read(addr), t);
      if (t.done) begin
        judge(t);
      end
    end
  endtask

  // apb_presetn pulses at random phases, each followed by an access posted
  // in the release instant
  task automatic apb_reset_pulses();
    apb_transfer_t t;
    logic [7:0] addr;
    while (!apb_traffic_stop) begin
      #(real'($urandom_range(300, 3000)) + real'($urandom_range(0, 999)) / 1000.0);
      if (apb_traffic_stop) begin
        break;
      end
      apb_reset_active = 1'b1;
      apb_presetn = 1'b0;
      #(5.0 + real'($urandom_range(0, 200000)) / 1000.0);
      apb_presetn = 1'b1;
      apb_resets++;
      addr = $urandom_range(0, 1) == 1 ? ADDR_CONFIG : 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
      apb.transfer(1'b0, addr, '0, t);
      apb_reset_active = 1'b0;
      if (!t.done) begin
        fail($sformatf("first read of %s after an APB reset did not complete", register_name(addr)));
      end else begin
        judge(t);
      end
    end
  endtask

  task automatic test_apb_reset();
    string line;
    bit found;
    bit cycle_line;
    bit first = 1'b1;

    void'($value$plusargs("case=%s", traffic_case));
    open_case(traffic_case);
    power_up_reset();
    hit_ready = 1'b1;
    compare_records = 1'b1;
    records_compared = 1'b1;
    model.reset();
    read_header(line, found);
    apb.wait_idle();
    steps(16);

    fork
      configuration_traffic();
      apb_reset_pulses();
    join_none

    while (found) begin
      cycle_line = 1'b0;
      if (first) begin
        step();
        cycle_origin = clk_count;
        first = 1'b0;
      end
      while (!cycle_line) begin
        if (line.substr(0, 1) != "0 " && line.substr(0, 1) != "1 ") begin
          fail($sformatf("%s line %0d: the APB reset run takes cases without events", stim_name, stim_line_number));
        end
        cycle_line = apply_line(line);
        if (!cycle_line && !next_line(stim_file, stim_line_number, line)) begin
          found = 1'b0;
          break;
        end
      end
      found = next_line(stim_file, stim_line_number, line);
      if (found) begin
        step();
      end
    end
    $fclose(stim_file);

    drain();
    apb_traffic_stop = 1'b1;
    wait (!apb_reset_active);
    apb.wait_idle();
    $display("%0d APB resets during the case", apb_resets);
    if (apb_resets < 3) begin
      fail_summary($sformatf("only %0d APB resets during the case", apb_resets));
    end
    check_configuration();
    check_counters();
    compare_records = 1'b0;
    if (record_count < expected_data.size()) begin
      fail_summary($sformatf("%0d records expected, %0d observed; first missing: cycle %0d %s", expected_data.size(),
                     record_count, expected_cycle[record_count], record_text(expected_data[record_count])));
    end
    interrupted_writes();
    apb_reset_write_sweep();
  endtask

  // Writes of new values cut by an APB reset: the register then holds the
  // old or the new value, and the new one if the write completed.
  task automatic interrupted_writes();
    apb_transfer_t t;
    int unsigned ticket;
    logic [7:0] addr;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int cut = 0;
    repeat (16) begin
      case ($urandom % 3)
        0: addr = ADDR_CONFIG;
        1: addr = ADDR_ENABLE;
        default: addr = 8'(ADDR_THRESHOLD + 4 * ($urandom % 16));
      endcase
      data = random_write_data(addr);
      old_value = model.read(addr);
      ticket = apb.post(1'b1, addr, data);
      #(real'($urandom_range(0, 200000)) / 1000.0);
      apb_presetn = 1'b0;
      #(5.0 + real'($urandom_range(0, 50000)) / 1000.0);
      apb_presetn = 1'b1;
      apb.wait_for(ticket, t);
      model.write(addr, data);
      new_value = model.read(addr);
      read_register(addr, data);
      if (t.done && data !== new_value) begin
        fail($sformatf("%s reads %h new_value a completed write, expected %h", register_name(addr), data, new_value));
      end else if (!t.done && data !== new_value && data !== old_value) begin
        fail($sformatf("%s reads %h new_value a write cut by an APB reset, expected %h or %h", register_name(addr),
                       data, old_value, new_value));
      end
      if (!t.done) begin
        cut++;
        model.write(addr, data);
      end
    end
    $display("%0d of 16 writes cut by an APB reset", cut);
    check_configuration();
  endtask

  // A THRESHOLD write met by an apb_presetn pulse whose fall steps from the
  // setup phase to past the completion. The register must end with its old or
  // its new value, which differ in every bit of the field, and nothing else
  // may change.
  // An access posted as apb_presetn rises must then complete correctly: a
  // read of the register on even steps, a write of ENABLE on odd ones.
  localparam realtime PRESET_STEP = 1.0;
  localparam realtime PRESET_SPAN = 180.0;
  localparam realtime PRESET_FIRST = 0.25;
  localparam logic [7:0] SWEEP_REGISTER = 8'(ADDR_THRESHOLD + 4 * 7);

  task automatic apb_reset_write_sweep();
    apb_transfer_t t;
    apb_transfer_t first;
    int unsigned ticket;
    int unsigned first_ticket;
    realtime pulses[2] = '{7.5, 70.0};
    int kept[2] = '{0, 0};
    int taken[2] = '{0, 0};
    int falls = 0;
    int phases[PHASE_BINS] = '{default: 0};
    int phases_met = 0;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] enable_value;
    bit first_write;
    string access;

    check_write(SWEEP_REGISTER, 32'h0AAA);
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; PRESET_FIRST + step * PRESET_STEP < PRESET_SPAN; step++) begin
        old_value = model.read(SWEEP_REGISTER);
        new_value = old_value == 32'h0AAA ? 32'h1555 : 32'h0AAA;
        @(posedge apb_pclk);
        #(1.0);
        ticket = apb.post(1'b1, SWEEP_REGISTER, new_value);
        #(1.0 + PRESET_FIRST + step * PRESET_STEP);
        phases[clk_phase_bin($realtime)]++;
        apb_presetn = 1'b0;
        #(pulses[kind]);
        apb_presetn = 1'b1;
        first_write = step % 2 == 1;
        enable_value = model.enable == 16'hFFFF ? 32'h0000_A5C3 : 32'h0000_FFFF;
        if (first_write) begin
          first_ticket = apb.post(1'b1, ADDR_ENABLE, enable_value);
        end else begin
          first_ticket = apb.post(1'b0, SWEEP_REGISTER, '0);
        end
        apb.wait_for(ticket, t);
        apb.wait_for(first_ticket, first);
        falls++;
        access = $sformatf("write of %h over %h to %s from %t, apb_presetn low for %0.1f ns from %t", new_value,
                           old_value, register_name(SWEEP_REGISTER), t.start_time, pulses[kind],
                           apb.presetn_fall_time);

        // the register holds one of the two values, the new one if the write completed
        read_register(SWEEP_REGISTER, value);
        if (t.done && (t.slverr || value !== new_value)) begin
          fail($sformatf("%s: completed with pslverr %b, register reads %h", access, t.slverr, value));
        end
        if (value === new_value) begin
          taken[kind]++;
          model.write(SWEEP_REGISTER, new_value);
        end else if (value === old_value) begin
          kept[kind]++;
        end else begin
          // put the old value back, so that the next step starts from one of the pair
          fail($sformatf("%s: register reads %h", access, value));
          write_register(SWEEP_REGISTER, old_value);
        end

        // the first access after the release
        if (!first.done || first.slverr) begin
          fail($sformatf("%s: the %s after the release ended with done %b pslverr %b", access,
                         first_write ? "write of ENABLE" : "read", first.done, first.slverr));
        end else if (first_write) begin
          model.write(ADDR_ENABLE, enable_value);
        end else if (first.rdata !== value) begin
          fail($sformatf("%s: the read after the release returned %h, the register reads %h", access,
                         first.rdata, value));
        end
        check_configuration();
      end
    end
    $display("APB reset write sweep, %0d falls: %0.1f ns pulse %0d old %0d new, %0.1f ns pulse %0d old %0d new",
             falls, pulses[0], kept[0], taken[0], pulses[1], kept[1], taken[1]);
    foreach (phases[i]) begin
      phases_met += phases[i] > 0;
    end
    $display("falls in %0d of %0d eighths of the clk period", phases_met, PHASE_BINS);
    if (phases_met < PHASE_BINS || kept[0] + kept[1] == 0 || taken[0] + taken[1] == 0) begin
      fail_summary("APB reset write sweep: a clk phase, or the old or the new outcome, never met");
    end
  endtask

  // ---------------------------------------------------------------------
  // run clear_burst

  // Run clear_burst. A STROBE_ERRORS write posted just after an apb_pclk
  // edge raises its request two edges later at the soonest. The core takes
  // it at the third clk edge after that, so a burst driven after the fourth
  // edge reaches the counter only after the clear. Sixteen valid cycles from
  // rest are four accepted strobes and twelve errors, and a register file
  // that served the held request a second time would clear part of them.
  localparam int CLEAR_TRIALS = 48;
  localparam int BURST_CYCLES = 16;
  localparam int BURST_ERRORS = 12;

  task automatic strobe_burst();
    smp_valid = 1'b1;
    steps(BURST_CYCLES);
    smp_valid = 1'b0;
  endtask

  task automatic test_clear_burst();
    apb_transfer_t t;
    int unsigned ticket;
    realtime request_edge;
    realtime latest_service;

    power_up_reset();
    model.reset();
    strobe_burst();
    steps(10);
    model.strobe_errors = 16'(BURST_ERRORS);
    check_read(ADDR_STROBE_ERRORS);

    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      steps(4 + $urandom % 7);
      @(posedge apb_pclk);
      request_edge = $realtime + 4.0 * APB_HALF_PERIOD;
      latest_service = next_clk_edge(request_edge) + 3.0 * period_ns;
      #(1.0);
      ticket = apb.post(1'b1, ADDR_STROBE_ERRORS, $urandom);
      #(latest_service + drive_delay - $realtime);
      strobe_burst();
      apb.wait_for(ticket, t);
      if (!t.done || t.slverr) begin
        fail($sformatf("clear of STROBE_ERRORS in trial %0d: done %b pslverr %b", trial, t.done, t.slverr));
      end
      if (t.setup_time + 2.0 * APB_HALF_PERIOD > request_edge + 0.01
          || t.setup_time + 2.0 * APB_HALF_PERIOD < request_edge - 0.01) begin
        fail($sformatf("trial %0d: setup phase sampled at %t, request edge taken as %t", trial, t.setup_time,
                       request_edge));
      end
      steps(10);
      check_read(ADDR_STROBE_ERRORS);
    end
    $display("%0d trials of a STROBE_ERRORS clear against a %0d-cycle burst", CLEAR_TRIALS, BURST_CYCLES);
  endtask

  // ---------------------------------------------------------------------
  // run scan_reset

  // smp_valid in the two cycles after rst_n rises. Through the synchronizer
  // the core is still in reset at both edges and counts nothing. With
  // scan_mode high the pin reaches the flops directly, so the first strobe
  // is accepted and the second rejected.
  task automatic release_into_strobes(bit bypass);
    logic [31:0] data;
    scan_mode = bypass;
    step();
    core_reset_pulse(3.0 * period_ns);
    smp_valid = 1'b1;
    steps(2);
    smp_valid = 1'b0;
    steps(4);
    wait_release_window();
    model.strobe_errors = bypass ? 16'd1 : 16'd0;
    read_register(ADDR_STROBE_ERRORS, data);
    if (data !== {16'b0, model.strobe_errors}) begin
      fail($sformatf("scan_mode %b: STROBE_ERRORS %0d after smp_valid in the two cycles after rst_n rose, expected %0d",
                     bypass, data, model.strobe_errors));
    end
  endtask

  task automatic test_scan_reset();
    logic [31:0] data;
    power_up_reset();
    model.reset();
    release_into_strobes(1'b0);
    release_into_strobes(1'b1);

    // A pulse of three periods from the middle of a cycle clears the counter,
    // and without the synchronizer the core runs again from the first edge
    // after it. The pulse spans an apb_pclk edge, see scan_short_reset.
    repeat (3) begin
      smp_valid = 1'b1;
      steps(8);
      smp_valid = 1'b0;
      steps(4);
    end
    read_register(ADDR_STROBE_ERRORS, data);
    if (data !== 32'd19) begin
      fail($sformatf("scan_mode 1: STROBE_ERRORS %0d after three 8-cycle bursts, expected 19", data));
    end
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_pulse(3.0 * period_ns);
    smp_valid = 1'b1;
    steps(2);
    smp_valid = 1'b0;
    steps(4);
    wait_release_window();
    model.strobe_errors = 16'd1;
    check_read(ADDR_STROBE_ERRORS);
    check_configuration();
    scan_mode = 1'b0;
    steps(4);
    check_read(ADDR_IDENT);
  endtask

  // Run scan_short_reset, which fails on the design as it stands and is not
  // in the sign-off list. With scan_mode high the bridge's core-in-reset flag
  // is rst_n itself. A pulse between two apb_pclk edges clears flag_seen and
  // forward, but no edge samples the low flag, so forward never opens again
  // and every later access waits for an acknowledge. A pulse between two clk
  // edges sets ack without a request, which trips the register file's
  // ack_after_request assertion.
  task automatic test_scan_short_reset();
    apb_transfer_t t;
    power_up_reset();
    model.reset();
    scan_mode = 1'b1;
    steps(4);
    check_read(ADDR_IDENT);

    @(posedge apb_pclk);
    #(2.0);
    core_reset_pulse(1.05 * period_ns);
    wait_release_window();
    apb.transfer(1'b0, ADDR_IDENT, '0, t);
    if (!t.done) begin
      fail("scan_mode 1: read after a core reset pulse between two apb_pclk edges never completed");
    end

    // an APB reset opens the bridge again
    apb_presetn = 1'b0;
    #(3.0 * APB_HALF_PERIOD);
    apb_presetn = 1'b1;
    steps(20);
    check_read(ADDR_IDENT);

    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_pulse(1.0);
    steps(4);
    wait_release_window();
    check_read(ADDR_IDENT);
    scan_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // run apb_start

  // The bridge's refused flag is set at the apb_pclk edge that samples an
  // access phase while the core is in reset, and completes the access with
  // pslverr at the next edge. An apb_presetn pulse in between must clear it.
  // In functional mode the reset synchronizer holds the bridge in reset for
  // two more edges, which clears the flag even without its reset. With
  // scan_mode high only the reset itself clears it. The access posted as
  // apb_presetn rises must see apb_pready only in its own completion.
  task automatic refused_reset_trial(realtime offset, realtime pulse, bit write);
    apb_transfer_t t;
    apb_transfer_t next;
    int unsigned ticket;
    int unsigned next_ticket;
    @(posedge apb_pclk);
    #(1.0);
    ticket = apb.post(write, ADDR_CONFIG, 32'h0000_0310);
    // setup sampled at the next edge, access phase at the one after
    repeat (2) @(posedge apb_pclk);
    #(offset);
    apb_presetn = 1'b0;
    #(pulse);
    apb_presetn = 1'b1;
    next_ticket = apb.post(1'b0, ADDR_CONFIG, '0);
    apb.wait_for(ticket, t);
    apb.wait_for(next_ticket, next);
    if (!t.aborted) begin
      fail($sformatf("%s of CONFIG refused at %t: not abandoned by the apb_presetn pulse at %0.1f ns",
                     access_kind(write), t.setup_time, offset));
    end
    if (!next.done || !next.slverr || next.rdata !== '0) begin
      fail($sformatf("read after an apb_presetn pulse %0.1f ns into a refusal: done %b pslverr %b rdata %h",
                     offset, next.done, next.slverr, next.rdata));
    end
  endtask

  task automatic test_apb_start();
    apb_transfer_t t;
    int unsigned ticket;
    logic [98:0] start_state;
    realtime offsets[6] = '{0.2, 2.5, 6.0, 11.0, 15.5, 18.8};
    realtime pulses[2] = '{0.5, 1.0};
    int trials = 0;

    if ($realtime > 0.0) begin
      fail_summary("apb_start must be the first part of its run");
    end
    smp_valid = 1'b0;
    smp_data = '0;
    ts_sync = 1'b0;
    hit_ready = 1'b0;
    scan_mode = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // The registers hold their start values until the resets fall, so a
    // start from all zeros would hide a register that misses its reset.
    #(0.001);
    start_state = {apb_prdata, apb_pready, apb_pslverr, hit_valid, hit_data};
    if (start_state === '0) begin
      fail_summary("every output is 0 before the first reset: the run needs random start values");
    end else begin
      $display("start state before the first reset: apb_prdata %h hit_data %h", apb_prdata, hit_data);
    end
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(0.001);
    apb.check_enable = 1'b1;

    // apb_presetn ends before the first apb_pclk edge, and the first access
    // starts in the first cycle after it
    #(APB_PHASE / 2.0);
    apb_presetn = 1'b1;
    ticket = apb.post(1'b0, ADDR_IDENT, '0);
    apb.wait_for(ticket, t);
    if (!t.done || !t.slverr || t.rdata !== '0) begin
      fail($sformatf("first read after power-up, core in reset: done %b pslverr %b rdata %h", t.done, t.slverr,
                     t.rdata));
    end

    // apb_presetn pulses between the refusal and its completion, with the
    // synchronizers bypassed and then in functional mode
    for (int bypass = 1; bypass >= 0; bypass--) begin
      scan_mode = 1'(bypass);
      repeat (4) @(posedge apb_pclk);
      foreach (offsets[i]) begin
        foreach (pulses[j]) begin
          refused_reset_trial(offsets[i], pulses[j], 1'(trials % 2));
          trials++;
        end
      end
    end
    $display("%0d apb_presetn pulses between a refusal and its completion", trials);

    // the core comes out of reset and serves accesses
    step();
    rst_n = 1'b1;
    steps(10);
    wait_release_window();
    model.reset();
    check_read(ADDR_IDENT);
    check_configuration();
  endtask

  // ---------------------------------------------------------------------
  // verdict

  // Failures are printed and counted rather than raised with $error, which
  // ends a run at its first failure in some simulators. The verdict comes
  // once, at the end.
  task automatic finish_run();
    int total;
    total = errors + apb.errors;
    if (!records_compared) begin
      $display("records: %0d observed", record_count);
    end
    if (apb.pin_faults > 0) begin
      $display("%0d changes of apb_pready, apb_pslverr or apb_prdata away from an apb_pclk edge", apb.pin_faults);
    end
    $display("run %s: %0d clk cycles, %0d APB transfers, longest APB wait %0d cycles, %0d errors",
             test_name, clk_count, apb.completed, apb.longest_wait, total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // run selection and watchdog

  real watchdog_us = 2000.0;
  typedef string part_list_t[$];
  part_list_t parts;

  function automatic part_list_t split_parts(string name);
    part_list_t names;
    int first = 0;
    for (int i = 0; i <= name.len(); i++) begin
      if (i == name.len() || name[i] == "+") begin
        names.push_back(name.substr(first, i - 1));
        first = i + 1;
      end
    end
    return names;
  endfunction

  // state that a part leaves behind, cleared before the next one
  task automatic start_part();
    compare_records = 1'b0;
    check_pulse_records = 1'b0;
    record_count = 0;
    record_mismatches = 0;
    observed_cycle.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_records[c] = 0;
      pulse_offers[c] = 0;
      pulse_seen[c].delete();
    end
    pulse_spacing = 8;
    pulse_first = 20;
    pulse_last = -1;
    sample_index = 0;
    expected_latency = -1;
    expected_figure = -1.0;
    figure_first = -1;
    figure_last = -1;
    all_ready = 1'b1;
    expected_strobe_errors_given = 1'b0;
    case_accesses.delete();
    stim_line_number = 0;
    exact_writes = 0;
    exact_meets = 0;
    case_resets = 0;
    resets_at_first_port_cycle = 0;
    status_idle = 1'b1;
    model.reset();
    monitor_on = 1'b0;
    record_shown = 1'b0;
    previous_valid = 1'b0;
    smp_valid = 1'b0;
    scan_mode = 1'b0;
    apb.wait_idle();
    steps(4);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    drive_delay = 0.2 * period_ns;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_records[c] = 0;
      pulse_offers[c] = 0;
    end

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(APB_PHASE);
        forever begin
          #(APB_HALF_PERIOD + apb_stretch());
          apb_pclk = 1'b1;
          #(APB_HALF_PERIOD);
          apb_pclk = 1'b0;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail_summary($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // a run may join several parts with +, each from its own power-up reset
    parts = split_parts(test_name);
    foreach (parts[i]) begin
      if (i > 0) begin
        start_part();
      end
      case (parts[i])
        "workload", "latency", "backpressure", "duty", "cross0", "core_reset", "config", "random", "sync",
        "counters", "saturation":
          run_case(parts[i]);
        "regs": test_regs();
        "clear_burst": test_clear_burst();
        "scan_reset": test_scan_reset();
        "scan_short_reset": test_scan_short_reset();
        "apb_start": test_apb_start();
        "apb_reset": test_apb_reset();
        "apb_core_reset": test_apb_core_reset();
        default: fail_summary($sformatf("unknown run '%s'", parts[i]));
      endcase
    end
    finish_run();
  end

endmodule
