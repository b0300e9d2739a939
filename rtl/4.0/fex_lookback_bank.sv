// Lookback bank: one 256x48 SRAM that is written in its own slot and read by
// the scheduler in the other three cycles, with the read-capture register
// beside its pins. A_DOUT holds until the next read, so a capture delayed by
// the stall loses nothing.
module fex_lookback_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_phase,
  input  logic [47:0] wdata,
  input  logic [7:0]  waddr,
  input  logic        stall,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  // SRAM port
  logic write;
  logic [47:0] dout;

  assign write = (slot_phase == 3'(BANK));

  fex_sram_256x48 u_sram (
    .clk    (clk),
    .enable (write | rd_en),
    .write  (write),
    .addr   (write ? waddr : rd_addr),
    .wdata  (wdata),
    .rdata  (dout)
  );

  // read capture
  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!stall) begin
      pending <= rd_en;
    end
  end

  logic capture_clk;

  fex_clock_gate u_cg_capture (
    .clk       (clk),
    .enable    (pending & ~stall),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= dout;
  end

  // a read in the write slot would be lost
  read_not_in_slot: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && write));

endmodule
