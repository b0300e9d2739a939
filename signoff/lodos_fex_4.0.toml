# Release 4.0: release 3.1 with a 1,024-record output FIFO in one 1024x64
# SRAM, laid out in release 3.1's outline and pins
include = ["signoff/lodos_fex_4.0.limits.toml", "signoff/lodos_fex_block.toml", "signoff/lodos_fex_2.0_power.toml"]
design = "design_4.0.json"

# the FIFO's macro of release 4.0, beside the block's macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[vars]
run = "r40"                          # the flow's run folder, -D run=NAME for another

[files]
synth = "build/flow/$run/synth/lodos_fex.v"
def = "build/flow/$run/layout/final.def"
gds = "build/flow/$run/layout/final.gds"

# clk at 6.25 ns, with the slew limit derived from it
[[mode]]
name = "func"
sdc = ["constraints/4.0/func.sdc", "constraints/4.0/fifo_read.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/lockup.sdc", "constraints/4.0/slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/4.0/crossings.sdc", "constraints/4.0/slew.sdc"]

# Goals of release 4.0, set from its plan before its first layout run: the
# rectangle and the die of release 3.1, into whose place it drops
[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.47
max = 1.53

[[goal]]
figure = "die_area_um2"
min = 1468782
max = 1468783

# Hand-off views of release 4.0, committed as make r40-views writes them
[[rebuilt]]
committed = "views/4.0/lodos_fex.lef"
built = "build/r40/views/lodos_fex.lef"

[[rebuilt]]
committed = "views/4.0/lodos_fex_func_slow.lib"
built = "build/r40/views/lodos_fex_func_slow.lib"

[[rebuilt]]
committed = "views/4.0/lodos_fex_func_fast.lib"
built = "build/r40/views/lodos_fex_func_fast.lib"

[[rebuilt]]
committed = "views/4.0/lodos_fex_shift_slow.lib"
built = "build/r40/views/lodos_fex_shift_slow.lib"

[[rebuilt]]
committed = "views/4.0/lodos_fex_shift_fast.lib"
built = "build/r40/views/lodos_fex_shift_fast.lib"

[[rebuilt]]
committed = "views/4.0/lodos_fex_func.sdc"
built = "build/r40/views/lodos_fex_func.sdc"

[[rebuilt]]
committed = "views/4.0/lodos_fex_shift.sdc"
built = "build/r40/views/lodos_fex_shift.sdc"

[[rebuilt]]
committed = "views/4.0/lodos_fex_spares.txt"
built = "build/r40/views/lodos_fex_spares.txt"

# A fault of the register map that only the register-map run sees: an access
# with byte address bits 1:0 set is refused, where the bits must be ignored.
[[fault]]
name = "byte_address_refused"
build = "sed -i -f tb/4.0/faults/regs_byte_address.sed rtl/4.0/fex_registers.sv"
fails = "bench:run/test=clear_burst,regs40"
