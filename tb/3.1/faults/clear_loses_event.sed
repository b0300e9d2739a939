# DISCARDS: a clear in the cycle of a discard leaves 0
s/^        discard_next = {15'b0, discard_hit\[c\]};$/        discard_next = '0;/
