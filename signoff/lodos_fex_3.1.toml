# Release 3.1: release 3.0's function at 160 MHz with less power, laid out
# afresh in release 3.0's outline and pins
include = ["signoff/lodos_fex_3.1.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "design_3.1.json"

[vars]
run = "r31"                          # the flow's run folder, -D run=NAME for another

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

# clk at 6.25 ns, with the slew limit derived from it
[[mode]]
name = "func"
sdc = ["constraints/3.1/func.sdc", "constraints/3.1/crossings.sdc", "constraints/3.1/lockup.sdc", "constraints/3.1/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/3.1/crossings.sdc", "constraints/3.1/slew.sdc"]

# Goals of release 3.1, set from its plan before its first layout run: the
# rectangle and the die of release 3.0, into whose place it drops
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.47
max = 1.53

[[goal]]
figure = "die_area_um2"
min = 1468782
max = 1468783

# Hand-off views of release 3.1, committed as make r31-views writes them
[[rebuilt]]
committed = "views/3.1/lodos_fex.lef"
built = "build/r31/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/3.1/lodos_fex_func_slow.lib"
built = "build/r31/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/3.1/lodos_fex_func_fast.lib"
built = "build/r31/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/3.1/lodos_fex_shift_slow.lib"
built = "build/r31/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/3.1/lodos_fex_shift_fast.lib"
built = "build/r31/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/3.1/lodos_fex_func.sdc"
built = "build/r31/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/3.1/lodos_fex_shift.sdc"
built = "build/r31/views/lodos_fex_shift.sdc"

[[rebuilt]]
committed = "views/3.1/lodos_fex_spares.txt"
built = "build/r31/views/lodos_fex_spares.txt"
