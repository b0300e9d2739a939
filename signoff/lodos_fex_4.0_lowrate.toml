# Release 4.0's final layout at a low hit rate: baseline noise with one
# 32-sample window in 200 cycles (tests/lowrate, from model/gen_lowrate.py).
# Only its power is read (--only power); the release's own sign-off is
# signoff/lodos_fex_4.0.toml.
include = ["signoff/lodos_fex_4.0.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "design_4.0_lowrate.json"

# the FIFO's macro of release 4.0, beside the block's macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[vars]
run = "r40"

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/4.0/func.sdc", "constraints/4.0/fifo_read.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/lockup.sdc", "constraints/4.0/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/slew.sdc"]
