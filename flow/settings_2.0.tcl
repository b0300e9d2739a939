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

# Spare cells, a cluster of each kind every spare_pitch um in both
# directions, moved to the nearest free place in the rows. Inputs are tied
# low, and the flop takes clk from the tree and is held in reset.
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
  sg13g2_dfrbpq_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
