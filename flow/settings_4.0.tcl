# Release 4.0 layout settings, read after flow/settings.tcl: release 3.1's,
# with the 1024x64 FIFO macro and its floorplan

# the FIFO's macro replaces the 256x64
set sram_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set macro_lefs {}
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
  lappend macro_lefs $platform/lef/$cell.lef
  lappend slow_libs $sram_libs/${cell}_slow_1p08V_125C.lib
  lappend fast_libs $sram_libs/${cell}_fast_1p32V_m55C.lib
}

# floorplan
# Core of 257 rows by 3,036 sites, width 1.5 times height: the die is
# 1,477.44 x 994.14 um with the 10 um margins, 84.9% of release 1.0's.
set frozen_core {1457.28 971.46}
set utilization 0.662
# Floorplan styles (flow/floorplan_4.0.tcl). The FIFO macro stands turned
# against the east edge, which has no pins, its pin edge facing west. The
# banks stand in release 3.1's open stack: "east_fifo" against the west
# edge, "east_fifo_gap" stack_west_gap um from it, "east_fifo_mid" in the
# middle of the space west of the FIFO, with logic on both sides as in
# release 3.1. "west_stack_up" (the stack on the west edge, the FIFO
# unrotated in the north-east corner) and "columns" (the FIFO at the north
# centre, the banks in two columns under it) were argued and set aside
# (specification, Release 4.0 output FIFO). FLOORPLAN_STYLE picks one for a
# trial; the trials are in runs/fifo-4.0.rst.
set floorplan_style east_fifo_mid
if {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) ne ""} {
  set floorplan_style $::env(FLOORPLAN_STYLE)
}

# The stack rows follow from the height that release 3.1's FIFO left the
# banks (fifo_row less the halo), with the channel at the height of the clk
# and rst_n pins.
set stack_free_height 798.92

# east_fifo_gap: a strip of logic between the west edge and the stack, as a
# south-north passage on the stack's west side
set stack_west_gap 40.0

# Channel heights by style. The open stack's channel carries the ports of
# banks 1 and 2 and every east-west net over the stack's height. With the
# FIFO's pins facing the logic, about a quarter more nets left it at global
# route than with release 3.1's 86 um channel (863 against 685), and 12 gcell
# edges at its mouths had more wires than tracks; the channel grows by that
# share.
set channel_heights {stack 56.7 open_stack 104.0 columns 68.0}

# release 3.1's channel, whose rows place the west pins
set release31_channel_height 86.0

# placement
# Macros take 547,346 um2 of the core against release 3.1's 376,580, so the
# same cells stand at about 80% of the free rows, against 64%.
set place_density 0.80

# Global-route capacity held back per layer. The stack channel is the only
# east-west passage below Metal5 over the stack's height, and at release
# 1.0's 0.5 on Metal3 it overflowed at its west mouth.
set layer_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.35 Metal4 0.15 Metal5 0.15}

# Take the buffer trees that placement grows behind tie cells out again
# before repair (flow/constant_trees.tcl), since the 2.0 slew limit reaches
# them at sign-off.
set constant_tree_cleanup 1

# clock tree
# At 200 um between its cells the tree strung repeaters along its trunks:
# 1,552 buffers and 3.1 ns of latency. At 500 um it had 1,159 buffers and
# 1.9 ns with the same slew at the registers, for 15% less clock power.
set cts_buffer_distance 500.0

# Sign-off holds the slew at the registers' clock pins to 150 ps at the
# typical corner, and a tree that aimed at 167 ps at the slow corner left
# seven pins at 155 ps.
set cts_sink_slew 0.14

# Release 2.0's trees had 1,130 to 1,300 buffers at 500 um without placement
# regions, and up to 1,730 with them. The stage fails above this many buffers
# in both trees (about 20 of them on apb_pclk).
set cts_max_buffers 1320

# SRAM clock lead. At 6.25 ns the read capture keeps about 0.3 ns for wire
# with no lead, so the window moves up from release 2.0's 0.2 to 0.45 ns.
# The taps are tried further out, since the nearest forty gave the FIFO no
# lead in the window in a trial.
set sram_clock_lead {0.35 0.65}
set sram_tap_trials 100

# The last repair on the routed layout aims this far above zero setup slack,
# since sign-off's slow corner reads the capacitance 12% above the flow's
# extraction. That difference cost a deep discriminator path 0.2 ns in a trial.
set eco_setup_margin 0.25

# and repairs slew once more after its hold buffers (flow/eco.tcl)
set eco_repair_after_hold 1

# Spare cells, a cluster of each kind every spare_pitch um in both
# directions, moved to the nearest free place in the rows. Inputs are tied
# low. The flop is a scan flop outside the chains, with its reset tied high,
# clocked through the spare clock gate, whose enable is tied low.
set spare_pitch 180.0
set spare_prefix spare
set spare_cells {
  sg13g2_inv_2 2
  sg13g2_buf_4 1
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_slgcp_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
