// Window queue: in the write slot of bank b it takes the offer of that bank's
// completing lane, so the slots form a fixed round robin and offers never
// collide. Sixteen entries sit in flops as a circular buffer with a read
// multiplexer, which needs fewer cells than a shift register because an entry is
// written once and never moves. A full queue drops the offer and reports it.
// Each entry also keeps a stale bit for the ring check of its first word.
module fex_window_queue #(
  parameter int MAX_WINDOW = 36,
  localparam int LEN_W = $clog2(MAX_WINDOW + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          slot_phase,
  input  logic [19:0]         sample_index,
  input  logic [8:0]          ring_probe,
  input  logic [15:0]         win_done,
  input  logic [16*20-1:0]    win_start,
  input  logic [16*LEN_W-1:0] win_length,
  input  logic [15:0]         win_pileup,
  input  logic                pop,
  output logic                head_valid,
  output logic [3:0]          head_channel,
  output logic [19:0]         head_start,
  output logic [8:0]          head_first,
  output logic [1:0]          head_offset,
  output logic [LEN_W-1:0]    head_length,
  output logic                head_pileup,
  output logic                head_stale,
  output logic [4:0]          count,
  output logic                drop,
  output logic [3:0]          drop_channel
);

  localparam int ENTRY_W = 4 + 18 + 2 + LEN_W + 1;
  localparam int WORD_LSB = 2 + LEN_W + 1;
  localparam int CHANNEL_LSB = WORD_LSB + 18;

  // slot arbiter
  // At most one lane of a bank holds win_done, so the offer is an AND-OR over
  // the bank in its slot. The lane is not taken from sample_index because the
  // next strobe can already have advanced it in the slot of bank 3.
  logic             offer;
  logic [3:0]       offer_channel;
  logic [19:0]      offer_start;
  logic [LEN_W-1:0] offer_length;
  logic             offer_pileup;

  always_comb begin
    offer = 1'b0;
    offer_channel = '0;
    offer_start = '0;
    offer_length = '0;
    offer_pileup = 1'b0;
    for (int c = 0; c < 16; c++) begin
      if (win_done[c] && slot_phase == 3'(c / 4)) begin
        offer = 1'b1;
        offer_channel = offer_channel | 4'(c);
        offer_start = offer_start | win_start[20*c +: 20];
        offer_length = offer_length | win_length[LEN_W*c +: LEN_W];
        offer_pileup = offer_pileup | win_pileup[c];
      end
    end
  end

  // An entry holds the first word's first sample a0 = s0 - o in place of s0.
  // It sits on the lane's phase, so the word number and the lane give its low
  // bits for the ring check, and s0 comes back as a0 + o at the head.
  logic [1:0]         offer_offset;
  logic               offer_borrow;
  logic [17:0]        offer_word;
  logic [ENTRY_W-1:0] offer_entry;

  assign offer_offset = offer_start[1:0] - offer_channel[1:0];
  assign offer_borrow = (offer_start[1:0] < offer_channel[1:0]);
  assign offer_word = offer_start[19:2] - 18'(offer_borrow);
  assign offer_entry = {offer_channel, offer_word, offer_offset, offer_length, offer_pileup};

  // push or drop
  logic full;
  logic push;

  assign full = (count == 5'd16);
  assign push = offer & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
      drop_channel <= '0;
    end else begin
      drop <= offer & full;
      drop_channel <= offer_channel;
    end
  end

  // pointers and count
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // entries
  // Each entry is its own register on its own gated clock, so that no array
  // is written from several clocks.
  logic [ENTRY_W-1:0] entry [16];
  logic [15:0]        stale_now;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic               write;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;
    logic [8:0]         first_low;
    logic               expiring;
    logic               stale;

    assign write = push && write_pointer == 4'(k);

    fex_clock_gate u_cg (.clk(clk), .enable(write), .scan_en(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      stored <= offer_entry;
    end

    assign entry[k] = stored;

    // ring check of the first word, on the free clock
    assign first_low = {stored[WORD_LSB +: 7], stored[CHANNEL_LSB +: 2]};
    assign expiring = (first_low == ring_probe);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale <= 1'b0;
      end else begin
        stale <= !write && (stale || expiring);
      end
    end

    assign stale_now[k] = stale || expiring;
  end

  // head
  logic [17:0] head_word;

  assign head_valid = (count != 5'd0);
  assign {head_channel, head_word, head_offset, head_length, head_pileup} = entry[read_pointer];
  assign head_start = {head_word, head_channel[1:0]} + 20'(head_offset);
  assign head_first = {head_word[6:0], head_channel[1:0]};
  assign head_stale = stale_now[read_pointer];

  // checks
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    one_lane_per_bank: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(win_done[4*b +: 4]));
  end

  // Until the next strobe advances sample_index, the offering lane must be the
  // one whose word completes at this sample.
  logic [1:0] completing_lane;

  assign completing_lane = sample_index[1:0] + 2'd1;

  lane_matches_index: assert property (@(posedge clk) disable iff (!rst_n)
    (offer && slot_phase < 3'd3) |-> (offer_channel[1:0] == completing_lane));

  // An entry's stale bit starts clear, so an offer must be younger than the ring.
  push_younger_than_ring: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (20'(sample_index - {offer_word, offer_channel[1:0]}) < 20'd259));

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && count >= 5'd16));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 5'd0));

endmodule
