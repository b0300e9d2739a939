# DISCARDS of channel 12: gate and count take the discard one cycle late
/^  for (genvar c = 0; c < 16; c++) begin : g_counter$/,/^  end$/ s/discard_hit\[c\]/discard_event/g
/^    assign discard_count\[c\] = discards;$/a\
\
    logic discard_late;\
    logic discard_event;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
      if (!rst_n) begin\
        discard_late <= 1'b0;\
      end else begin\
        discard_late <= discard_hit[c];\
      end\
    end\
\
    assign discard_event = (c == 12) ? discard_late : discard_hit[c];
