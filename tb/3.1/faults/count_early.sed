# DROPS: a read in the cycle of an increment returns the value after it
s/^      2'b10: read_data = {16'b0, drop_count\[channel\]};$/      2'b10: read_data = {16'b0, drop_count[channel] + {15'b0, drop_hit[channel] \&\& ~\&drop_count[channel]}};/
