# lodos_fex release 4.0, slew limits for repair and sign-off

# Data nets keep 15% of the 6.25 ns clk period. Clock nets keep 0.5 ns at the
# slow corner; sign-off's 150 ps at the registers' clock pins (typical
# corner) binds the tree's leaves far below that.
set_max_transition 0.94 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
