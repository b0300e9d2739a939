// Scheduler: reads one window at a time from its bank, one word per cycle, and
// hands each read to the extractor as a beat. The queue head is taken into a
// next-window register with its bank, offset, first word and read count worked
// out, so a new window can start in the cycle after the last read of the one
// ahead. Every read is checked against the sample index at issue, and a window
// whose ring has moved on ends with a terminal beat and a discard event.
module fex_scheduler #(
  parameter  int MAX_WINDOW = 36,
  localparam int LEN_W      = $clog2(MAX_WINDOW + 1),
  localparam int READS_MAX  = ((MAX_WINDOW + 10) >> 2) + 1,
  localparam int BEAT_W     = $clog2(READS_MAX + 1)
) (
  input  logic              clk,
  // verilator lint_off SYNCASYNCNET
  input  logic              rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic              scan_mode,
  input  logic [2:0]        slot_phase,
  input  logic [19:0]       sample_index,
  input  logic              fifo_full,
  input  logic              head_valid,
  input  logic [3:0]        head_channel,
  input  logic [19:0]       head_start,
  input  logic [LEN_W-1:0]  head_length,
  input  logic              head_pileup,
  output logic              pop,
  output logic              stall,
  output logic [3:0]        rd_en,
  output logic [7:0]        rd_addr,
  output logic              discard,
  output logic [3:0]        discard_channel,
  output logic              beat_valid,
  output logic              beat_first,
  output logic              beat_last,
  output logic              beat_discard,
  output logic [BEAT_W-1:0] beat_index,
  output logic [3:0]        beat_channel,
  output logic [1:0]        beat_offset,
  output logic [LEN_W-1:0]  beat_length,
  output logic [19:0]       beat_start,
  output logic              beat_pileup
);

  // A word counts as overwritten from the strobe of the last sample of its
  // successor in the ring, 259 samples after its own first sample.
  localparam logic [19:0] RING_LIMIT = 20'd258;

  // next window
  logic              next_valid;
  logic [3:0]        next_channel;
  logic [19:0]       next_start;
  logic [LEN_W-1:0]  next_length;
  logic              next_pileup;
  logic [1:0]        next_offset;
  logic [19:0]       next_first;
  logic [BEAT_W-1:0] next_reads;

  // current window
  logic              cur_busy;
  logic [3:0]        cur_channel;
  logic [19:0]       cur_start;
  logic [LEN_W-1:0]  cur_length;
  logic              cur_pileup;
  logic [1:0]        cur_offset;
  logic [19:0]       cur_first;
  logic [BEAT_W-1:0] cur_index;
  logic [BEAT_W-1:0] cur_left;

  // stall, from registers only
  assign stall = fifo_full | (cur_busy & (slot_phase == {1'b0, cur_channel[3:2]}));

  // queue head, prepared for the next-window register
  logic [1:0]        head_offset;
  logic              head_borrow;
  logic [19:0]       head_first;
  logic [LEN_W+1:0]  head_span;
  logic [BEAT_W-1:0] head_reads;

  // The first word starts on the lane's own phase, at or below s0.
  assign head_offset = head_start[1:0] - head_channel[1:0];
  assign head_borrow = (head_start[1:0] < head_channel[1:0]);
  assign head_first = {head_start[19:2] - 18'(head_borrow), head_channel[1:0]};
  assign head_span = {2'b00, head_length} + {{LEN_W{1'b0}}, head_offset} + (LEN_W + 2)'(7);
  assign head_reads = BEAT_W'(head_span >> 2) + BEAT_W'(1);

  // attempt: the next read of cur, or the first read of nxt
  logic start;
  logic attempt;

  assign start = ~cur_busy & next_valid & (slot_phase != {1'b0, next_channel[3:2]});
  assign attempt = cur_busy | start;

  logic [3:0]        try_channel;
  logic [19:0]       try_first;
  logic [BEAT_W-1:0] try_index;
  logic [BEAT_W-1:0] try_left;

  assign try_channel = cur_busy ? cur_channel : next_channel;
  assign try_first = cur_busy ? cur_first : next_first;
  assign try_index = cur_busy ? cur_index : '0;
  assign try_left = cur_busy ? cur_left : next_reads;

  // ring check, both candidates side by side so cur_busy selects late
  logic [19:0] cur_age;
  logic [19:0] next_age;
  logic        allowed;

  assign cur_age = sample_index - cur_first;
  assign next_age = sample_index - next_first;
  assign allowed = cur_busy ? (cur_age <= RING_LIMIT) : (next_age <= RING_LIMIT);

  logic read;
  logic refuse;
  logic final_read;

  assign read = ~stall & attempt & allowed;
  assign refuse = ~stall & attempt & ~allowed;
  assign final_read = (try_left == BEAT_W'(1));

  // bank port
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rd_en[b] = read & (try_channel[3:2] == 2'(b));
    end
  end

  // the first sample of a word sits on the lane's phase, so its ring word is first[7:2]
  assign rd_addr = {try_channel[1:0], try_first[7:2]};

  // queue pop into nxt
  logic load_next;

  assign load_next = (~next_valid | start) & head_valid;
  assign pop = ~stall & load_next;

  // clock gates
  logic step_clk;
  logic attempt_clk;
  logic start_clk;
  logic load_clk;
  logic refuse_clk;

  fex_clock_gate u_cg_step (
    .clk       (clk),
    .enable    (~stall),
    .scan_mode (scan_mode),
    .gated_clk (step_clk)
  );

  fex_clock_gate u_cg_attempt (
    .clk       (clk),
    .enable    (~stall & attempt),
    .scan_mode (scan_mode),
    .gated_clk (attempt_clk)
  );

  fex_clock_gate u_cg_start (
    .clk       (clk),
    .enable    (~stall & start),
    .scan_mode (scan_mode),
    .gated_clk (start_clk)
  );

  fex_clock_gate u_cg_load (
    .clk       (clk),
    .enable    (pop),
    .scan_mode (scan_mode),
    .gated_clk (load_clk)
  );

  fex_clock_gate u_cg_refuse (
    .clk       (clk),
    .enable    (refuse),
    .scan_mode (scan_mode),
    .gated_clk (refuse_clk)
  );

  // nxt
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= load_next | (next_valid & ~start);
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_channel <= '0;
      next_start <= '0;
      next_length <= '0;
      next_pileup <= 1'b0;
      next_offset <= '0;
      next_first <= '0;
      next_reads <= '0;
    end else begin
      next_channel <= head_channel;
      next_start <= head_start;
      next_length <= head_length;
      next_pileup <= head_pileup;
      next_offset <= head_offset;
      next_first <= head_first;
      next_reads <= head_reads;
    end
  end

  // cur read sequence
  always_ff @(posedge attempt_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_busy <= 1'b0;
      cur_first <= '0;
      cur_index <= '0;
      cur_left <= '0;
    end else begin
      cur_busy <= allowed & ~final_read;
      cur_first <= try_first + 20'd4;
      cur_index <= try_index + BEAT_W'(1);
      cur_left <= try_left - BEAT_W'(1);
    end
  end

  // cur descriptor, also the descriptor half of the beat bus
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_channel <= '0;
      cur_start <= '0;
      cur_length <= '0;
      cur_pileup <= 1'b0;
      cur_offset <= '0;
    end else begin
      cur_channel <= next_channel;
      cur_start <= next_start;
      cur_length <= next_length;
      cur_pileup <= next_pileup;
      cur_offset <= next_offset;
    end
  end

  // beat into the read-capture stage
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_discard <= 1'b0;
    end else begin
      beat_valid <= attempt;
      beat_first <= start;
      beat_last <= attempt & (~allowed | final_read);
      beat_discard <= attempt & ~allowed;
    end
  end

  always_ff @(posedge attempt_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else begin
      beat_index <= try_index;
    end
  end

  assign beat_channel = cur_channel;
  assign beat_offset = cur_offset;
  assign beat_length = cur_length;
  assign beat_start = cur_start;
  assign beat_pileup = cur_pileup;

  // Discard is a one-cycle event for the counters, so it runs on the free
  // clock; a stall in the following cycle must not stretch it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else begin
      discard <= refuse;
    end
  end

  always_ff @(posedge refuse_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_channel <= '0;
    end else begin
      discard_channel <= try_channel;
    end
  end

  // checks
  stall_not_twice: assert property (@(posedge clk) disable iff (!rst_n)
    (stall && !fifo_full) |=> (!stall || fifo_full));

  read_one_bank: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rd_en));

  read_not_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    !(stall && (rd_en != 4'd0)));

  for (genvar b = 0; b < 4; b++) begin : g_slot_check
    read_not_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
      !(rd_en[b] && (slot_phase == 3'(b))));
  end

endmodule
