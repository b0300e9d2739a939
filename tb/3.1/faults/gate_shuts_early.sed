# STROBE_ERRORS: the gate opens only on the first error of a run, so it
# shuts one cycle early on back-to-back errors
/^  assign strobe_error_open = strobe_errors_clear || strobe_error;$/c\
  logic strobe_error_before;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      strobe_error_before <= 1'b0;\
    end else begin\
      strobe_error_before <= strobe_error;\
    end\
  end\
\
  assign strobe_error_open = strobe_errors_clear || (strobe_error && !strobe_error_before);
