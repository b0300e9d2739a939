# A trial of release 4.0 before routing, for make power-trial: the
# workload's activity on the netlist of the stage that stage names. Only the
# power check is run on it, and it stops at extraction.
include = ["signoff/lodos_fex_4.0.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "design_4.0.json"

# the FIFO's macro of release 4.0, beside the block's macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[vars]
run = "r40"
stage = "global_route"

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/$stage.def"
gds = "build/flow/$run/layout/final.gds"

# clk at 6.25 ns, with the slew limit derived from it
[[mode]]
name = "func"
sdc = ["constraints/4.0/func.sdc", "constraints/4.0/fifo_read.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/lockup.sdc", "constraints/4.0/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/slew.sdc"]
