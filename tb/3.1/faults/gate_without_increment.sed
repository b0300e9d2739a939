# DROPS of channel 9: the gate opens on the clear alone
s/^    assign drop_open = drops_clear\[c\] || drop_hit\[c\];$/    assign drop_open = drops_clear[c] || (drop_hit[c] \&\& c != 9);/
