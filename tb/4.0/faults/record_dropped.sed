# pack_full runs on the free clock, so a stall drops the held record
s/^  always_ff @(posedge step_clk or negedge rst_n) begin$/  always_ff @(posedge clk or negedge rst_n) begin/
