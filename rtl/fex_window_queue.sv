// Window queue: in the write slot of bank b it takes the offer of that bank's
// completing lane, so the slots form a fixed round robin and offers never
// collide. Sixteen entries sit in flops as a circular buffer with a read
// multiplexer, which needs fewer cells than a shift register because an entry is
// written once and never moves. A full queue drops the offer and reports it.
module fex_window_queue #(
  parameter int MAX_WINDOW = 36,
  localparam int LEN_W = $clog2(MAX_WINDOW + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic [2:0]          slot_phase,
  input  logic [19:0]         sample_index,
  input  logic [15:0]         win_done,
  input  logic [16*20-1:0]    win_start,
  input  logic [16*LEN_W-1:0] win_length,
  input  logic [15:0]         win_pileup,
  input  logic                pop,
  output logic                head_valid,
  output logic [3:0]          head_channel,
  output logic [19:0]         head_start,
  output logic [LEN_W-1:0]    head_length,
  output logic                head_pileup,
  output logic [4:0]          count,
  output logic                drop,
  output logic [3:0]          drop_channel
);

  localparam int ENTRY_W = 4 + 20 + LEN_W + 1;

  // slot arbiter
  // At most one lane of a bank holds win_done, so the offer is an AND-OR over
  // the bank in its slot. The lane is not taken from sample_index because the
  // next strobe can already have advanced it in the slot of bank 3.
  logic               offer;
  logic [ENTRY_W-1:0] offer_entry;

  always_comb begin
    offer = 1'b0;
    offer_entry = '0;
    for (int c = 0; c < 16; c++) begin
      if (win_done[c] && slot_phase == 3'(c / 4)) begin
        offer = 1'b1;
        offer_entry = offer_entry | {4'(c), win_start[20*c +: 20], win_length[LEN_W*c +: LEN_W], win_pileup[c]};
      end
    end
  end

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
      drop_channel <= offer_entry[ENTRY_W-1 -: 4];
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

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    fex_clock_gate u_cg (.clk(clk), .enable(push && write_pointer == 4'(k)), .scan_mode(scan_mode), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk) begin
      stored <= offer_entry;
    end

    assign entry[k] = stored;
  end

  // head
  assign head_valid = (count != 5'd0);
  assign {head_channel, head_start, head_length, head_pileup} = entry[read_pointer];

  // checks
  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    one_lane_per_bank: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(win_done[4*b +: 4]));
  end

  // Until the next strobe advances sample_index, the offering lane must be the
  // one whose word completes at this sample.
  logic [1:0] completing_lane;

  assign completing_lane = sample_index[1:0] + 2'd1;

  lane_matches_index: assert property (@(posedge clk) disable iff (!rst_n)
    (offer && slot_phase < 3'd3) |-> (offer_entry[ENTRY_W-3 -: 2] == completing_lane));

  no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(push && count >= 5'd16));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 5'd0));

endmodule
