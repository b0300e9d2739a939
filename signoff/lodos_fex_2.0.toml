# Release 2.0: the release 1.1 sources laid out afresh in the smaller outline,
# with spare cells and the block slew limit
include = ["signoff/lodos_fex.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "eco/lodos_fex_eco.json"

[vars]
run = "r2"                           # the flow's run folder, -D run=NAME for another

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

# The slew limit of release 2.0 stands in both modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc", "constraints/lockup.sdc", "constraints/slew_2.0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc", "constraints/slew_2.0.sdc"]

# Targets of release 2.0, set before its first layout run: 85% of release
# 1.0's die of 1,730,593 um2, the same rectangle, and no more power than
# release 1.0's 23.36 mW at the sign-off workload
[[goal]]
figure = "die_area_um2"
max = 1471000

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.47
max = 1.53

[[goal]]
figure = "power_mw"
max = 23.36

# Hand-off views of release 2.0, committed as make r2-views writes them
[[rebuilt]]
committed = "views/2.0/lodos_fex.lef"
built = "build/r2/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/2.0/lodos_fex_func_slow.lib"
built = "build/r2/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/2.0/lodos_fex_func_fast.lib"
built = "build/r2/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/2.0/lodos_fex_shift_slow.lib"
built = "build/r2/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/2.0/lodos_fex_shift_fast.lib"
built = "build/r2/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/2.0/lodos_fex_func.sdc"
built = "build/r2/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/2.0/lodos_fex_shift.sdc"
built = "build/r2/views/lodos_fex_shift.sdc"

[[rebuilt]]
committed = "views/2.0/lodos_fex_spares.txt"
built = "build/r2/views/lodos_fex_spares.txt"
