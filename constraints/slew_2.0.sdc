# lodos_fex release 2.0, slew limits for repair and sign-off

# Data nets keep 15% of the clk period, and clock nets about half of that.
set_max_transition 1.07 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
