# DISCARDS: the gate enable comes from a register, one cycle late
/^    assign discard_open = discards_clear\[c\] || discard_hit\[c\];$/c\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        discard_open <= 1'b0;\
      end else begin\
        discard_open <= discards_clear[c] || discard_hit[c];\
      end\
    end
