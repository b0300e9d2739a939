// Integrated clock gate, opened by scan_mode during test
module fex_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gated_clk)
  );

endmodule
