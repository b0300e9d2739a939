# Release 2.0 layout settings, read after flow/settings.tcl

# floorplan
# Core of 257 rows by 3,036 sites, width 1.5 times height: the die is
# 1,477.44 x 994.14 um with the 10 um margins, 84.9% of release 1.0's.
set frozen_core {1457.28 971.46}
set utilization 0.662
# Floorplan styles: "stack" puts the four banks in one column in the middle,
# in two facing pairs, "open_stack" in one column with the outer banks facing
# the bands and the inner two one channel, and "columns" keeps release 1.0's
# two columns against the west and east edges. FLOORPLAN_STYLE picks one for
# a trial.
set floorplan_style open_stack
if {[info exists ::env(FLOORPLAN_STYLE)] && $::env(FLOORPLAN_STYLE) ne ""} {
  set floorplan_style $::env(FLOORPLAN_STYLE)
}

# Channel heights by style. A stack channel serves two banks and opens at
# both ends, where release 1.0's single channel served four.
set channel_heights {stack 56.7 open_stack 68.0 columns 68.0}

# placement
set place_density 0.70

# Take the buffer trees that placement grows behind tie cells out again
# before repair (flow/constant_trees.tcl), since the 2.0 slew limit reaches
# them at sign-off.
set constant_tree_cleanup 1

# The last repair on the routed layout aims this far above zero setup slack,
# since sign-off's slow corner reads the capacitance 12% above the flow's
# extraction. That difference cost a deep discriminator path 0.2 ns in a trial.
set eco_setup_margin 0.25

# and repairs slew once more after its hold buffers (flow/eco.tcl)
set eco_repair_after_hold 1

# Spare cells, a cluster of each kind every spare_pitch um in both
# directions, moved to the nearest free place in the rows. Inputs are tied
# low. The flop is a scan flop in a chain, with its reset tied high, clocked
# through the spare clock gate, whose enable is tied low.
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
