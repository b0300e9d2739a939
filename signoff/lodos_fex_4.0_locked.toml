# Release 4.0's RTL under the locked testbench, with its own package, and
# release 3.1's twelve runs. Runs that read release 3.1's register values or
# rely on its FIFO depth fail by design and are listed in signoff/pending. Bench
# only: release 4.0 is signed off by signoff/lodos_fex_4.0.toml.
include = ["signoff/lodos_fex_4.0.limits.toml", "signoff/lodos_fex_block.toml"]
design = "design_4.0_locked.json"

# the FIFO's SRAM of release 4.0, beside release 3.1's macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
