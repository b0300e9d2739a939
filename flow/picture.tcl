# Layout picture from a stage's DEF, in OpenROAD
#   openroad -exit flow/picture.tcl   (DEF_FILE, IMAGE_FILE, IMAGE_WIDTH)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SRAM_CELLS)] && $::env(SRAM_CELLS) ne ""} {
  set srams $::env(SRAM_CELLS)
}
foreach cell $srams {
  read_lef $platform/lef/$cell.lef
}
read_def $::env(DEF_FILE)

# cells and macros only: the supply straps would hide the placement
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
