// Reset synchronizer: asynchronous assert, synchronous release
module fex_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_sync
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // scan shift needs the reset under direct control of the pin
  assign rst_n_out = scan_mode ? rst_n_in : release_n;

  // released two edges after the pin in either mode
  assign rst_n_sync = release_n;

endmodule
