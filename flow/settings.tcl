# Layout settings for lodos_fex, by stage

set design lodos_fex
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# The flow platform's views of the IHP kit, which sign-off reads too. The
# SRAMs' Liberty comes from the kit itself: the platform's copy gives A_DOUT
# a capacitance limit in farads (6.4e-14) where the unit is pF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_lefs {}
foreach cell $sram_cells {
  lappend macro_lefs $platform/lef/$cell.lef
  lappend slow_libs $sram_libs/${cell}_slow_1p08V_125C.lib
  lappend fast_libs $sram_libs/${cell}_fast_1p32V_m55C.lib
}

set threads 8

# cells that layout must not add
set dont_use_cells {
  sg13g2_IOPad* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_sdfbbp_1
}

# floorplan
set utilization 0.56
set aspect_ratio [expr {1.0 / 1.5}]
set core_margin 10.0
set site CoreSite
set manufacturing_grid 0.005

# flop growth when swapped for its scan twin, um2
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Macro keep-outs, um. The pin edge only needs room for pin access, since the
# read-capture and write registers belong right at the pins. The other edges
# keep row ends clear for the routes that hug the strips.
set halo_pin_side 5.0
set halo_other_sides 10.0

# The output stage sits between the FIFO's pin edge and the north pins.
set output_band 40.0

# least height of the bank channel (bank port registers, select, scheduler)
set channel_min 40.0

# gaps between the bank columns carry the south-north traffic
set gap_max_density 40

# signal routing
set min_routing_layer Metal1
set max_routing_layer Metal5

# power grid
set rail_width 0.44
set metal5_strap_width 1.8
set sram_strap_pitch 20.0
set top_strap_width 3.0
set top_strap_pitch 50.0

# scan
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# placement
set place_density 0.62
