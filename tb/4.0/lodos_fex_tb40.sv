// Release 4.0's sign-off bench: the fixed testbench, with release 4.0's
// register package, and the monitor of the records held beside it. The
// monitor sees only the testbench's own hit port signals.
module lodos_fex_tb40;

  lodos_fex_tb u_tb ();

  held_records_monitor u_held_records (
    .clk       (u_tb.clk),
    .rst_n     (u_tb.rst_n),
    .hit_valid (u_tb.hit_valid),
    .hit_ready (u_tb.hit_ready),
    .hit_data  (u_tb.hit_data)
  );

endmodule
