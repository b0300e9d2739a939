// Scheduler: reads one window at a time from its bank, one word per cycle, and
// hands each read to the extractor as a beat. The queue head is taken into a
// next-window register with its bank, offset, first word and read count worked
// out, so a new window can start in the cycle after the last read of the one
// ahead. Every read is checked at issue against the age of its word, and a
// window whose ring has moved on ends with a terminal beat and a discard event.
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
  input  logic              scan_en,
  input  logic [2:0]        slot_phase,
  input  logic [19:0]       sample_index,
  input  logic              fifo_full,
  input  logic [8:0]        ring_probe,
  input  logic [2:0]        slot_phase_extractor,
  input  logic [2:0]        slot_phase_packer,
  input  logic              fifo_full_extractor,
  input  logic              fifo_full_packer,
  input  logic              head_valid,
  input  logic [3:0]        head_channel,
  input  logic [19:0]       head_start,
  input  logic [8:0]        head_first,
  input  logic [1:0]        head_offset,
  input  logic [LEN_W-1:0]  head_length,
  input  logic              head_pileup,
  input  logic              head_stale,
  output logic              pop,
  output logic              stall,
  output logic              stall_extractor,
  output logic              stall_packer,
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

  // next window
  logic              next_valid;
  logic [3:0]        next_channel;
  logic [19:0]       next_start;
  logic [LEN_W-1:0]  next_length;
  logic              next_pileup;
  logic [1:0]        next_offset;
  logic [8:0]        next_first;
  logic [BEAT_W-1:0] next_reads;

  // current window
  logic              cur_busy;
  logic [3:0]        cur_channel;
  logic [19:0]       cur_start;
  logic [LEN_W-1:0]  cur_length;
  logic              cur_pileup;
  logic [1:0]        cur_offset;
  logic [8:0]        cur_first;
  logic [BEAT_W-1:0] cur_index;
  logic [BEAT_W-1:0] cur_left;

  // stall, from registers only
  // The extractor and the record packer take their stall from copies of its
  // registers, loaded exactly as the originals, so each broadcast net stays
  // small. Synthesis keeps the copies as separate registers.
  logic       busy_extractor;
  logic       busy_packer;
  logic [1:0] bank_extractor;
  logic [1:0] bank_packer;

  assign stall = fifo_full | (cur_busy & (slot_phase == {1'b0, cur_channel[3:2]}));
  assign stall_extractor = fifo_full_extractor | (busy_extractor & (slot_phase_extractor == {1'b0, bank_extractor}));
  assign stall_packer = fifo_full_packer | (busy_packer & (slot_phase_packer == {1'b0, bank_packer}));

  // read count of the queue head
  logic [LEN_W+1:0]  head_span;
  logic [BEAT_W-1:0] head_reads;

  assign head_span = {2'b00, head_length} + {{LEN_W{1'b0}}, head_offset} + (LEN_W + 2)'(7);
  assign head_reads = BEAT_W'(head_span >> 2) + BEAT_W'(1);

  // attempt: the next read of cur, or the first read of nxt
  logic start;
  logic attempt;

  assign start = ~cur_busy & next_valid & (slot_phase != {1'b0, next_channel[3:2]});
  assign attempt = cur_busy | start;

  logic [3:0]        try_channel;
  logic [8:0]        try_first;
  logic [BEAT_W-1:0] try_index;
  logic [BEAT_W-1:0] try_left;

  assign try_channel = cur_busy ? cur_channel : next_channel;
  assign try_first = cur_busy ? cur_first : next_first;
  assign try_index = cur_busy ? cur_index : '0;
  assign try_left = cur_busy ? cur_left : next_reads;

  // ring check
  // A word is overwritten from the strobe that completes its successor in the
  // ring, when it is 259 samples old. Each holder of a word (queue entry, nxt,
  // cur) sets a stale bit in the cycle in which ring_probe equals the word's
  // first sample, and keeps it however long it waits, so the check never wraps
  // with the sample index. cur_busy selects between the two candidates last.
  logic next_stale;
  logic cur_stale;
  logic next_expiring;
  logic cur_expiring;
  logic allowed;

  assign next_expiring = (next_first == ring_probe);
  assign cur_expiring = (cur_first == ring_probe);
  assign allowed = cur_busy ? !(cur_stale || cur_expiring) : !(next_stale || next_expiring);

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
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  fex_clock_gate u_cg_attempt (
    .clk       (clk),
    .enable    (~stall & attempt),
    .scan_en   (scan_en),
    .gated_clk (attempt_clk)
  );

  fex_clock_gate u_cg_start (
    .clk       (clk),
    .enable    (~stall & start),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  fex_clock_gate u_cg_load (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  fex_clock_gate u_cg_refuse (
    .clk       (clk),
    .enable    (refuse),
    .scan_en   (scan_en),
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
      busy_extractor <= 1'b0;
      busy_packer <= 1'b0;
      cur_first <= '0;
      cur_index <= '0;
      cur_left <= '0;
    end else begin
      cur_busy <= allowed & ~final_read;
      busy_extractor <= allowed & ~final_read;
      busy_packer <= allowed & ~final_read;
      cur_first <= try_first + 9'd4;
      cur_index <= try_index + BEAT_W'(1);
      cur_left <= try_left - BEAT_W'(1);
    end
  end

  // Stale bits run on the free clock, because a word goes on ageing while the
  // stall holds its window. nxt takes the bit of the entry that it loads. An
  // allowed read moves cur to a word four samples younger, which cannot be
  // stale yet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_stale <= 1'b0;
      cur_stale <= 1'b0;
    end else begin
      next_stale <= pop ? head_stale : (next_stale || next_expiring);
      cur_stale <= !read && (cur_stale || cur_expiring);
    end
  end

  // cur descriptor, also the descriptor half of the beat bus
  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_channel <= '0;
      bank_extractor <= '0;
      bank_packer <= '0;
      cur_start <= '0;
      cur_length <= '0;
      cur_pileup <= 1'b0;
      cur_offset <= '0;
    end else begin
      cur_channel <= next_channel;
      bank_extractor <= next_channel[3:2];
      bank_packer <= next_channel[3:2];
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
  // The copies decide the same stall in every cycle, which no port would show
  // if one of them ran late.
  stall_copies_agree: assert property (@(posedge clk) disable iff (!rst_n)
    stall_extractor == stall && stall_packer == stall);

  stall_not_twice: assert property (@(posedge clk) disable iff (!rst_n)
    (stall && !fifo_full) |=> (!stall || fifo_full));

  // The age check is only stricter than the 20-bit difference of the sample
  // index, which is exact until a window has waited 2^20 samples. The word's
  // full first sample is rebuilt from the descriptor for these checks only.
  logic [19:0] try_sample;

  assign try_sample = cur_busy ? (cur_start - 20'(cur_offset) + 20'(4 * cur_index))
                               : (next_start - 20'(next_offset));

  first_matches_descriptor: assert property (@(posedge clk) disable iff (!rst_n)
    attempt |-> (try_sample[8:0] == try_first));

  read_within_ring: assert property (@(posedge clk) disable iff (!rst_n)
    read |-> (20'(sample_index - try_sample) <= 20'd258));

  read_one_bank: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(rd_en));

  read_not_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    !(stall && (rd_en != 4'd0)));

  for (genvar b = 0; b < 4; b++) begin : g_slot_check
    read_not_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
      !(rd_en[b] && (slot_phase == 3'(b))));
  end

endmodule
