# DROPS: the count wraps from 0xFFFF to 0
s/^        drop_next = drops + {15'b0, ~&drops};$/        drop_next = drops + 16'd1;/
