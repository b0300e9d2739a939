// Records held under back-pressure, measured at the hit port (+held_records)
module held_records_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        hit_valid,
  input logic        hit_ready,
  input logic [63:0] hit_data
);

  // The stimulus of the held-records case: window n is on channel n mod 16
  // and triggers at sample FIRST_TRIGGER + floor(TRAIN_PERIOD n / 16), so its
  // record carries the coarse time of the sample before, and the coarse time
  // of the next window is 3 or 4 samples later.
  localparam int CHANNELS = 16;
  localparam int FIRST_TRIGGER = 24;
  localparam int TRAIN_PERIOD = 57;
  localparam int COARSE_SPAN = 1 << 20;

  bit active = 1'b0;
  bit gap_found = 1'b0;
  bit record_waited = 1'b0;
  int held = 0;
  int records = 0;
  int previous_window = -1;
  logic [63:0] previous_record;

  function automatic int coarse_of_window(int window);
    return (FIRST_TRIGGER - 1 + window * TRAIN_PERIOD / CHANNELS) % COARSE_SPAN;
  endfunction

  // window number of a record, or -1 if no window of the train has its
  // channel and coarse time
  function automatic int window_of(logic [63:0] record);
    int channel = int'(record[63:60]);
    int coarse = int'(record[59:40]);
    int guess = (coarse + 1 - FIRST_TRIGGER) * CHANNELS / TRAIN_PERIOD;
    for (int window = guess - 2; window <= guess + 2; window++) begin
      if (window >= 0 && window % CHANNELS == channel && coarse_of_window(window) == coarse) begin
        return window;
      end
    end
    return -1;
  endfunction

  // The rule of the case: a record follows the one before without a gap when
  // it has the next channel and a coarse time 3 or 4 samples later.
  function automatic bit follows(logic [63:0] earlier, logic [63:0] record);
    logic [3:0] channel_step = record[63:60] - earlier[63:60];
    logic [19:0] coarse_step = record[59:40] - earlier[59:40];
    return channel_step == 4'd1 && (coarse_step == 20'd3 || coarse_step == 20'd4);
  endfunction

  function automatic void take(logic [63:0] record);
    int window = window_of(record);
    if ($isunknown(record)) begin
      $error("held records: record %0d is unknown: %h", records, record);
    end else if (window < 0) begin
      $error("held records: record %0d, %h, belongs to no window of the case", records, record);
    end else if (records == 0 && window != 0) begin
      $error("held records: the first record is window %0d, not window 0", window);
    end else if (records > 0 && window <= previous_window) begin
      $error("held records: record %0d is window %0d, after window %0d", records, window, previous_window);
    end else if (records > 0 && follows(previous_record, record) != (window == previous_window + 1)) begin
      $error("held records: the rule misjudges windows %0d and %0d", previous_window, window);
    end else if (!gap_found && records > 0 && window != previous_window + 1) begin
      gap_found = 1'b1;
      held = records;
      if (!record_waited) begin
        $error("held records: the first gap, after window %0d, came before any record waited for hit_ready",
               previous_window);
      end
      $display("held records: windows 0 to %0d reach the port without a gap, the next record is window %0d",
               previous_window, window);
      $display("FIGURE held_records %0d", held);
    end
    records++;
    previous_window = window;
    previous_record = record;
  endfunction

  initial begin
    active = $test$plusargs("held_records");
  end

  // The port is sampled in the middle of each cycle, where hit_valid and
  // hit_ready hold what the next edge takes. A core reset after the first
  // record would cut the sequence for a reason of its own.
  always @(negedge clk) begin
    if (active && rst_n === 1'b1) begin
      if (hit_valid === 1'b1 && hit_ready === 1'b0) record_waited = 1'b1;
      if (hit_valid === 1'b1 && hit_ready === 1'b1) take(hit_data);
    end
  end

  always @(negedge rst_n) begin
    if (active && records > 0 && !gap_found) begin
      $error("held records: a core reset after %0d records", records);
    end
  end

  final begin
    if (active && !gap_found) begin
      $error("held records: no gap in %0d records, so no window was lost and the figure is not known", records);
    end
  end

endmodule

