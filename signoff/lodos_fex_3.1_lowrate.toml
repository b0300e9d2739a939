# Release 3.1's final layout at a low hit rate: baseline noise with one
# 32-sample window in 200 cycles (tests/lowrate, from model/gen_lowrate.py).
# Only its power is read (--only power); the release's own sign-off is
# signoff/lodos_fex_3.1.toml.
include = ["signoff/lodos_fex_3.1.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "design_3.1_lowrate.json"

[vars]
run = "r31"

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/3.1/func.sdc", "constraints/3.1/crossings.sdc", "constraints/3.1/lockup.sdc", "constraints/3.1/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/3.1/crossings.sdc", "constraints/3.1/slew.sdc"]
