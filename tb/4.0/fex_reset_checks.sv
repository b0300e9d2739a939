// Reset checks of the APB handshake, bound into the bridge
module fex_reset_checks (
  input logic apb_pclk,
  input logic apb_rst_n,
  input logic ack_meta,
  input logic ack_q
);

  // The flops start at random in the benches, and a reset held low from time
  // zero never falls, so the first edge of a reset is what clears them. The
  // check therefore judges from the second edge on.
  logic reset_held = 1'b0;

  always_ff @(posedge apb_pclk) begin
    reset_held <= !apb_rst_n;
  end

  // apb_rst_n is apb_presetn through u_apb_reset_sync
  ack_sync_cleared: assert property (
    @(posedge apb_pclk) (reset_held && !apb_rst_n) |-> (!ack_meta && !ack_q)
  );

endmodule

bind fex_apb_bridge fex_reset_checks u_reset_checks (
  .apb_pclk  (apb_pclk),
  .apb_rst_n (apb_rst_n),
  .ack_meta  (u_ack_sync.meta),
  .ack_q     (u_ack_sync.q)
);
