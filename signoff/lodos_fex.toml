include = ["signoff/lodos_fex.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_block_1.0.toml"]
design = "design.json"

[vars]
run = "main"                         # the flow's run folder, -D run=NAME for another

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

# Hand-off views, committed as make views writes them
[[rebuilt]]
committed = "views/lodos_fex.lef"
built = "build/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/lodos_fex_func_slow.lib"
built = "build/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/lodos_fex_func_fast.lib"
built = "build/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/lodos_fex_shift_slow.lib"
built = "build/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/lodos_fex_shift_fast.lib"
built = "build/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/lodos_fex_func.sdc"
built = "build/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/lodos_fex_shift.sdc"
built = "build/views/lodos_fex_shift.sdc"
