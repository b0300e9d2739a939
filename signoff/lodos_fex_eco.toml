# Release 1.1: the functional ECO on the routed database of release 1.0
include = ["signoff/lodos_fex.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_block_1.0.toml"]
design = "eco/lodos_fex_eco.json"

[files]
synth = "build/flow/eco/synth/lodos_fex.v"
def = "build/flow/eco/layout/final.def"
gds = "build/flow/eco/layout/final.gds"

# Everything but the patched cells and their nets stays as released. The
# ECO routes below Metal5, so Metal5, TopVia1 and TopMetal1 (the wires above
# the cells and the supply grid) keep every shape.
[frozen]
start = "build/flow/main/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Metal5", "TopVia1", "TopMetal1"]
except = ["_41813_", "_42122_"]
reason = "the patch removes these two gates: the inverter that turned the old stored complement of u_registers.ack back into the acknowledge, and the old next-state gate of u_apb_bridge.flag_seen"

# Targets of the ECO, from the size of the patch before its layout run: four
# cells added and two removed by the netlist edits, no cell resized or moved,
# and the ten nets whose pins change, with as many neighbours again that the
# router may move to clear spacing.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# Faults that the ECO's checks must catch: each puts back one part of
# release 1.0's logic in the patched copy of the RTL, or release 1.0's
# netlist in the patched one's place. The patches name files of the copy,
# which make eco-sources writes under build/. A project of over 3 GB, as
# when all six releases are built, is copied without its large built files,
# so the netlist fault names the one it needs.
[[fault]]
name = "flag_from_pin"
build = "make eco-sources && patch -s -p1 -d build/eco/src < eco/faults/flag_from_pin.patch"
fails = "bench"

[[fault]]
name = "ack_set_in_reset"
build = "make eco-sources && patch -s -p1 -d build/eco/src < eco/faults/ack_set_in_reset.patch"
fails = "bench"

[[fault]]
name = "flag_seen_any_low"
build = "make eco-sources && patch -s -p1 -d build/eco/src < eco/faults/flag_seen_any_low.patch"
fails = "bench"

[[fault]]
name = "released_netlist"
build = "cp build/flow/main/synth/lodos_fex.v build/flow/eco/synth/lodos_fex.v"
needs = ["build/flow/main/synth/lodos_fex.v"]
fails = "gatesim"

# Hand-off views of release 1.1, committed as make eco-views writes them.
# Pins and outline are frozen, so its LEF is release 1.0's, byte for byte.
[[rebuilt]]
committed = "views/lodos_fex.lef"
built = "build/eco/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/1.1/lodos_fex_func_slow.lib"
built = "build/eco/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/1.1/lodos_fex_func_fast.lib"
built = "build/eco/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/1.1/lodos_fex_shift_slow.lib"
built = "build/eco/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/1.1/lodos_fex_shift_fast.lib"
built = "build/eco/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/1.1/lodos_fex_func.sdc"
built = "build/eco/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/1.1/lodos_fex_shift.sdc"
built = "build/eco/views/lodos_fex_shift.sdc"
