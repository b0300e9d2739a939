# Release 2.1: the APB reset fix, a metal-only ECO from the spare cells of the
# routed release 2.0 database
include = ["signoff/lodos_fex.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "eco/2.1/lodos_fex_2.1.json"

[files]
synth = "build/flow/r21/synth/lodos_fex.v"
def = "build/flow/r21/layout/final.def"
gds = "build/flow/r21/layout/final.gds"

# release 2.0's modes, with its slew limit
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc", "constraints/lockup.sdc", "constraints/slew_2.0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc", "constraints/slew_2.0.sdc"]

# Every cell, fill cell and clock-tree sink stays as in release 2.0, and so
# does every shape on Via4 and above. The fix changes wires on Metal1 to
# Metal3 with their vias, and takes the core reset net off Metal4 and Via3,
# as the specification's section on the release 2.1 reset fix plans.
[frozen]
start = "build/flow/r2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]

# Targets of the ECO, set from the plan: no cell added, removed, resized or
# moved, the 16 nets that the edits touch with up to four neighbours that the
# router may move to clear spacing, release 2.0's die, and no more power than
# release 1.0. The plan's first figure, 13 nets and at most 17, was raised with
# the fifth spare that the review of the fix added.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "die_area_um2"
min = 1468782
max = 1468783

[[goal]]
figure = "power_mw"
max = 23.36

# Faults that the checks of release 2.1 must catch: each takes back one part
# of the fix in the patched copy of the RTL, or puts release 2.0's netlist in
# the patched one's place. The patches name files of the copy, which make
# r21-sources writes under build/.
[[fault]]
name = "request_cut_by_apb_reset"
build = "make r21-sources && patch -s -p1 -d build/eco21/src < eco/2.1/faults/request_cut_by_apb_reset.patch"
fails = "bench"

[[fault]]
name = "request_not_held"
build = "make r21-sources && patch -s -p1 -d build/eco21/src < eco/2.1/faults/request_not_held.patch"
fails = "bench"

[[fault]]
name = "take_over_request"
build = "make r21-sources && patch -s -p1 -d build/eco21/src < eco/2.1/faults/take_over_request.patch"
fails = "bench"

[[fault]]
name = "release_2.0_netlist"
build = "cp build/flow/r2/synth/lodos_fex.v build/flow/r21/synth/lodos_fex.v"
needs = ["build/flow/r2/synth/lodos_fex.v"]
fails = "gatesim"

# Hand-off views of release 2.1, committed as make r21-views writes them.
# Pins and outline are frozen, so its LEF is release 2.0's, byte for byte.
[[rebuilt]]
committed = "views/2.0/lodos_fex.lef"
built = "build/r21/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/2.1/lodos_fex_func_slow.lib"
built = "build/r21/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/2.1/lodos_fex_func_fast.lib"
built = "build/r21/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/2.1/lodos_fex_shift_slow.lib"
built = "build/r21/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/2.1/lodos_fex_shift_fast.lib"
built = "build/r21/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/2.1/lodos_fex_func.sdc"
built = "build/r21/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/2.1/lodos_fex_shift.sdc"
built = "build/r21/views/lodos_fex_shift.sdc"

[[rebuilt]]
committed = "views/2.1/lodos_fex_spares.txt"
built = "build/r21/views/lodos_fex_spares.txt"
