# DROPS: the gate of channel c opens on the clear of c or the drop of c+1
s/^    assign drop_open = drops_clear\[c\] || drop_hit\[c\];$/    assign drop_open = drops_clear[c] || drop_hit[(c + 1) % 16];/
