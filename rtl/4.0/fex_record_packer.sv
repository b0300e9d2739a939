// Pack stage: the record register in front of the output FIFO. It moves with
// the extractor, so a record stays here through a stall and is offered again.
module fex_record_packer (
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  input  logic        stall,
  input  logic        rec_valid,
  input  logic [3:0]  rec_channel,
  input  logic [19:0] rec_coarse,
  input  logic [7:0]  rec_fine,
  input  logic [18:0] rec_charge,
  input  logic        rec_pileup,
  input  logic [11:0] rec_baseline,
  output logic        pack_valid,
  output logic [63:0] pack_data
);

  logic pack_full;

  logic step_clk;
  logic load_clk;

  fex_clock_gate u_cg_step (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  fex_clock_gate u_cg_load (
    .clk       (clk),
    .enable    (~stall & rec_valid),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_full <= 1'b0;
    end else begin
      pack_full <= rec_valid;
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_data <= '0;
    end else begin
      pack_data <= {rec_channel, rec_coarse, rec_fine, rec_charge, rec_pileup, rec_baseline};
    end
  end

  assign pack_valid = pack_full & ~stall;

  // a held record is offered unchanged in the next cycle
`ifndef SYNTHESIS
  // With scan_mode at 1 a core reset can fall and rise between two edges, and
  // a simulator that reads disable iff only at the edges keeps the attempt.
  // reset_since_edge holds such a pulse up to the next edge and excuses the
  // record that it cleared.
  logic reset_since_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_since_edge <= 1'b1;
    end else begin
      reset_since_edge <= 1'b0;
    end
  end

  record_held: assert property (@(posedge clk) disable iff (!rst_n)
    (pack_full && stall) |=> reset_since_edge || (pack_full && $stable(pack_data)));
`endif

endmodule
