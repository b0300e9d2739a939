// Equivalence of the record packer and output FIFO with mutant 13 (the
// packer's load gate always enabled) against the design. The proof script
// makes fex_record_packer_mutant, cuts both FIFOs at their SRAM wrapper,
// whose pins come out as sram_*, and defines the widths SRAM_ADDR_MSB and
// FIFO_COUNT_MSB of the release. Both copies read the same SRAM data, which
// is sound as long as their SRAM pins agree, and that is proved here too.
module fex_pack_equiv_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        stall,
  input logic        rec_valid,
  input logic [63:0] rec_word,
  input logic        hit_ready,
  input logic [63:0] sram_rdata
);

  // design
  logic        pack_valid_design;
  logic [63:0] pack_data_design;
  logic        hit_valid_design;
  logic [63:0] hit_data_design;
  logic        fifo_full_design;
  logic        fifo_full_extractor_design;
  logic        fifo_full_packer_design;
  logic [`FIFO_COUNT_MSB:0] fifo_count_design;
  logic [1:0]  stage_count_design;
  logic        sram_enable_design;
  logic        sram_write_design;
  logic [`SRAM_ADDR_MSB:0] sram_addr_design;
  logic [63:0] sram_wdata_design;

  fex_record_packer u_packer_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_word[63:60]),
    .rec_coarse   (rec_word[59:40]),
    .rec_fine     (rec_word[39:32]),
    .rec_charge   (rec_word[31:13]),
    .rec_pileup   (rec_word[12]),
    .rec_baseline (rec_word[11:0]),
    .pack_valid   (pack_valid_design),
    .pack_data    (pack_data_design)
  );

  fex_output_fifo u_fifo_design (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pack_valid          (pack_valid_design),
    .pack_data           (pack_data_design),
    .hit_ready           (hit_ready),
    .hit_valid           (hit_valid_design),
    .hit_data            (hit_data_design),
    .fifo_full           (fifo_full_design),
    .fifo_full_extractor (fifo_full_extractor_design),
    .fifo_full_packer    (fifo_full_packer_design),
    .fifo_count          (fifo_count_design),
    .stage_count         (stage_count_design),
    .sram_clk            (),
    .sram_enable         (sram_enable_design),
    .sram_write          (sram_write_design),
    .sram_addr           (sram_addr_design),
    .sram_wdata          (sram_wdata_design),
    .sram_rdata          (sram_rdata)
  );

  // mutant
  logic        pack_valid_mutant;
  logic [63:0] pack_data_mutant;
  logic        hit_valid_mutant;
  logic [63:0] hit_data_mutant;
  logic        fifo_full_mutant;
  logic        fifo_full_extractor_mutant;
  logic        fifo_full_packer_mutant;
  logic [`FIFO_COUNT_MSB:0] fifo_count_mutant;
  logic [1:0]  stage_count_mutant;
  logic        sram_enable_mutant;
  logic        sram_write_mutant;
  logic [`SRAM_ADDR_MSB:0] sram_addr_mutant;
  logic [63:0] sram_wdata_mutant;

  fex_record_packer_mutant u_packer_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stall        (stall),
    .rec_valid    (rec_valid),
    .rec_channel  (rec_word[63:60]),
    .rec_coarse   (rec_word[59:40]),
    .rec_fine     (rec_word[39:32]),
    .rec_charge   (rec_word[31:13]),
    .rec_pileup   (rec_word[12]),
    .rec_baseline (rec_word[11:0]),
    .pack_valid   (pack_valid_mutant),
    .pack_data    (pack_data_mutant)
  );

  fex_output_fifo u_fifo_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .pack_valid          (pack_valid_mutant),
    .pack_data           (pack_data_mutant),
    .hit_ready           (hit_ready),
    .hit_valid           (hit_valid_mutant),
    .hit_data            (hit_data_mutant),
    .fifo_full           (fifo_full_mutant),
    .fifo_full_extractor (fifo_full_extractor_mutant),
    .fifo_full_packer    (fifo_full_packer_mutant),
    .fifo_count          (fifo_count_mutant),
    .stage_count         (stage_count_mutant),
    .sram_clk            (),
    .sram_enable         (sram_enable_mutant),
    .sram_write          (sram_write_mutant),
    .sram_addr           (sram_addr_mutant),
    .sram_wdata          (sram_wdata_mutant),
    .sram_rdata          (sram_rdata)
  );

  // environment
  logic rising;
  logic holding;
  logic kept;

  fex_record_hold u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .stall     (stall),
    .rec_valid (rec_valid),
    .rec_word  (rec_word),
    .rising    (rising),
    .holding   (holding),
    .kept      (kept)
  );

  always @* begin
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
`ifndef HOLD_FREE
    assume (kept);
`endif
  end

  // outputs in every step, valid or not
  always @* begin
    assert (hit_valid_mutant == hit_valid_design);
    assert (hit_data_mutant == hit_data_design);
    assert (fifo_full_mutant == fifo_full_design);
    assert (fifo_full_extractor_mutant == fifo_full_extractor_design);
    assert (fifo_full_packer_mutant == fifo_full_packer_design);
    assert (fifo_count_mutant == fifo_count_design);
    assert (stage_count_mutant == stage_count_design);
    assert (sram_enable_mutant == sram_enable_design);
    assert (sram_write_mutant == sram_write_design);
    assert (sram_addr_mutant == sram_addr_design);
    assert (!(sram_enable_design && sram_write_design) || sram_wdata_mutant == sram_wdata_design);
  end

  // A record taken at one edge and held through a stalled one, then offered:
  // the case where the mutant's register loads while the design's holds
  logic stall_last = 1'b0;
  logic rec_valid_last = 1'b0;
  logic taken = 1'b0;
  logic held_over = 1'b0;

  always @($global_clock) begin
    stall_last <= stall;
    rec_valid_last <= rec_valid;
    if (!rst_n) begin
      taken <= 1'b0;
      held_over <= 1'b0;
    end else if (rising && !stall_last) begin
      taken <= rec_valid_last;
      held_over <= 1'b0;
    end else if (rising) begin
      held_over <= taken;
    end
  end

  always @* begin
    cover (rst_n && held_over && !stall && pack_valid_design && pack_data_design != 64'd0);
  end

endmodule
