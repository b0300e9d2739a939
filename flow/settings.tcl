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

# Core outline, fixed at RTL freeze from the synthesis at MAX_WINDOW 36 and
# 56% utilization; the floorplan keeps it whatever later synthesis gives.
set frozen_core {1580.64 1058.40}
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

# Least height of the bank channel. At 49 um its mouths overflowed in global
# routing by about a third (each bank's write, read and address buses).
set channel_min 68.0

# gaps between the bank columns carry the south-north traffic
set gap_max_density 40

# signal routing
set min_routing_layer Metal1
set max_routing_layer Metal5

# Global-route capacity held back per layer. Metal2 and Metal3 carry the pin
# access and most short nets, so leaving them room shortens detailed routing.
set layer_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# power grid
set rail_width 0.44
set metal5_strap_width 1.8
set metal5_strap_pitch 45.36
set sram_strap_pitch 20.0
set top_strap_width 3.0
set top_strap_pitch 50.0

# scan
set scan_chains 8
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# placement
set place_density 0.62

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, hence the cluster size.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_buffer_distance 200.0
set cts_max_skew 0.15

# SRAM clock pins on a tap ahead of the flops: the window of lead, ns, the
# buffer beside each pin, how far its tap may lie, um, and how many taps to try
set sram_clock_pin A_CLK
set sram_clock_lead {0.2 0.45}
set sram_tap_buffer sg13g2_buf_8
set sram_tap_reach 600.0
set sram_tap_trials 40

# the kit's extraction rules, one nominal corner
set extraction_rules $platform/rcx_patterns.rules

# antennas, fill
set diode_cell sg13g2_antennanp
set antenna_margin 30
# Decap cells break rule M1.b of the kit's deck, so rows take plain fill alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair margins, ns. Hold into the SRAM inputs needs about 0.1 ns in hand to
# survive extraction.
set setup_margin 0.05
set hold_margin 0.1
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# Slew and capacitance margin of the ECO round, percent of each limit
set eco_limit_margin 15
