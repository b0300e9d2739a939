// Proof that the extractor keeps the record hold rule, given its record
// spacing. div2_record and div3_record are brought out of fex_extractor by
// the proof script.
module fex_record_hold_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         stall,
  input logic         beat_valid,
  input logic         beat_first,
  input logic         beat_last,
  input logic         beat_discard,
  input logic [3:0]   beat_index,
  input logic [3:0]   beat_channel,
  input logic [1:0]   beat_offset,
  input logic [5:0]   beat_length,
  input logic [19:0]  beat_start,
  input logic         beat_pileup,
  input logic [191:0] bank_rd_data,
  input logic [2:0]   fraction,
  input logic [19:0]  ts_base
);

  logic        rec_valid;
  logic [3:0]  rec_channel;
  logic [19:0] rec_coarse;
  logic [7:0]  rec_fine;
  logic [18:0] rec_charge;
  logic        rec_pileup;
  logic [11:0] rec_baseline;
  logic        div2_record;
  logic        div3_record;

  fex_extractor u_extractor (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_discard (beat_discard),
    .beat_index   (beat_index),
    .beat_channel (beat_channel),
    .beat_offset  (beat_offset),
    .beat_length  (beat_length),
    .beat_start   (beat_start),
    .beat_pileup  (beat_pileup),
    .bank_rd_data (bank_rd_data),
    .fraction     (fraction),
    .ts_base      (ts_base),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_channel),
    .rec_coarse   (rec_coarse),
    .rec_fine     (rec_fine),
    .rec_charge   (rec_charge),
    .rec_pileup   (rec_pileup),
    .rec_baseline (rec_baseline),
    .div2_record  (div2_record),
    .div3_record  (div3_record)
  );

  logic rising;
  logic holding;
  logic kept;

  fex_record_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .stall     (stall),
    .rec_valid (rec_valid),
    .rec_word  ({rec_channel, rec_coarse, rec_fine, rec_charge, rec_pileup, rec_baseline}),
    .rising    (rising),
    .holding   (holding),
    .kept      (kept)
  );

  // record spacing, as the extractor asserts it at each edge out of reset
  logic rst_n_last = 1'b0;
  logic div2_last = 1'b0;
  logic div3_last = 1'b0;

  always @($global_clock) begin
    rst_n_last <= rst_n;
    div2_last <= div2_record;
    div3_last <= div3_record;
  end

`ifndef NO_SPACING
  always @* begin
    if (rising && rst_n_last && rst_n) begin
      assume (!(div2_last && div3_last));
    end
  end
`endif

  always @* begin
    assert (kept);
  end

endmodule
