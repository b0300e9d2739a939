# A_DOUT registered at the first edge after the read and passed on at the
# second, so the schedule and the counts stay as they are
/^  logic tail_clk;$/a\
  logic [63:0] dout_early;\
  always_ff @(posedge clk) if (rd1) dout_early <= dout;
s/hit_data\[8\*g +: 8\] <= dout\[8\*g +: 8\];/hit_data[8*g +: 8] <= dout_early[8*g +: 8];/
s/^      tail_data <= dout;/      tail_data <= dout_early;/
