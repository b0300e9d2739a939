# Release 4.0 floorplan: release 2.0's outline, pins, grid and spare cells,
# with the 1024x64 FIFO macro beside the bank stack

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_verilog $::env(NETLIST)
link_design $design
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# areas as synthesized, with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}

# Synthesis buffered for a rough placement; placement builds its own trees.
remove_buffers

# The stall's driver stays as it is, so that the net keeps the name by which
# the broadcast report finds it; repair still buffers the net behind it. A
# release whose stall has copies names all of them in STALL_NETS.
set stall_names stall
if {[info exists ::env(STALL_NETS)] && $::env(STALL_NETS) ne ""} {
  set stall_names $::env(STALL_NETS)
}
foreach name $stall_names {
  set stall [get_nets $name]
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $stall -filter "direction == output"]]
}

# core: width 1.5 times height, on whole rows and sites
set site_object NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_height [expr {ceil(sqrt($core_area * $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
}
set margin [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' own grid; the platform's miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Flop counts by region set the band heights: the south band takes capture,
# discriminators, sample packer and queue, the channel the bank ports and the
# scheduler, and the north band the rest.
set flops {south 0 channel 0 north 0}
foreach inst [$block getInsts] {
  if {![dict exists $scan_twins [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_capture|u_sample_packer|u_disc_[0-9]+|g_disc\[[0-9]+\]|u_window_queue)\.} $name]} {
    dict incr flops south
  } elseif {[regexp {^(u_bank_[0-9]|g_bank\[[0-9]\]|u_scheduler)\.} $name]} {
    dict incr flops channel
  } else {
    dict incr flops north
  }
}
set flop_total [tcl::mathop::+ {*}[dict values $flops]]

# Macros by name: the banks are u_bank_B, or u_bank in generate block g_bank[B].
set banks {}
set fifo ""
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {(?:u_bank_|g_bank\[)([0-9])} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {[regexp {u_output_fifo\.} $name]} {
    set fifo $inst
  }
}
if {[dict size $banks] != 4 || $fifo eq ""} {
  error "floorplan: expected four bank macros and one FIFO macro, found [dict keys $banks] and '$fifo'"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set fifo_width [microns [[$fifo getMaster] getWidth]]
set fifo_height [microns [[$fifo getMaster] getHeight]]

proc place_sram {inst x y orientation} {
  global margin
  global margin_y
  place_macro -macro_name [$inst getName] -location [list [expr {$margin + $x}] [expr {$margin_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc share {region} {
  global flops flop_total
  return [expr {double([dict get $flops $region]) / $flop_total}]
}

# The open stack of release 3.1: bank 0 faces the south band, bank 3 the
# north band, banks 1 and 2 each other across the one channel. Its rows follow
# from the free height under release 3.1's FIFO and the flop shares.
proc open_stack_rows {free_height channel_height} {
  global bank_height halo_pin_side halo_other_sides row_height
  set stack_height [expr {4 * $bank_height + 4 * $halo_pin_side + 4 * $halo_other_sides + $channel_height}]
  set spare_height [expr {$free_height - $stack_height}]
  set south_height [expr {$spare_height * [share south] / ([share south] + [share north])}]
  set row_0 [expr {ceil(($south_height + $halo_pin_side) / $row_height) * $row_height}]
  set row_1 [expr {ceil(($row_0 + $bank_height + 2 * $halo_other_sides) / $row_height) * $row_height}]
  set row_2 [expr {ceil(($row_1 + $bank_height + 2 * $halo_pin_side + $channel_height) / $row_height) * $row_height}]
  set row_3 [expr {ceil(($row_2 + $bank_height + 2 * $halo_other_sides) / $row_height) * $row_height}]
  return [list $row_0 $row_1 $row_2 $row_3]
}

if {$floorplan_style in {east_fifo east_fifo_gap east_fifo_mid}} {
  # The FIFO against the east edge, which has no pins, turned by 270 degrees
  # (DEF E) so that its pin edge, the bottom in the macro's own frame, faces
  # west into the logic, its top just under the core's top. The banks keep release 3.1's rows in one open stack, against
  # the west edge (east_fifo), stack_west_gap um from it (east_fifo_gap), or
  # in the middle of the space west of the FIFO (east_fifo_mid).
  lassign [open_stack_rows $stack_free_height [dict get $channel_heights open_stack]] row_0 row_1 row_2 row_3
  set fifo_orient R270
  set fifo_column [expr {floor(($core_width - $fifo_height) / $site_width) * $site_width}]
  set fifo_row [expr {floor(($core_height - $halo_other_sides - $fifo_width) / $row_height) * $row_height}]
  if {$floorplan_style eq "east_fifo"} {
    set stack_column 0.0
  } elseif {$floorplan_style eq "east_fifo_gap"} {
    set stack_column [snap $stack_west_gap $site_width]
  } else {
    set stack_column [snap [expr {($fifo_column - $halo_pin_side - $bank_width) / 2}] $site_width]
  }
  set bank_places [dict create \
    0 [list $stack_column $row_0 R0] \
    1 [list $stack_column $row_1 MX] \
    2 [list $stack_column $row_2 R0] \
    3 [list $stack_column $row_3 MX]]
  set channel_height [expr {$row_2 - $row_1 - $bank_height - 2 * $halo_pin_side}]
  set bank_row_0 $row_0
  set bank_row_1 $row_3
  set south_height [expr {$row_0 - $halo_pin_side}]
  set north_height [expr {$core_height - $row_3 - $bank_height - $halo_pin_side}]
  set column_width [expr {$fifo_column - $halo_pin_side - ($stack_column + $bank_width + $halo_other_sides)}]
  if {$column_width < 100.0} {
    error "floorplan: the logic column between the stack and the FIFO is [format %.1f $column_width] um"
  }
} elseif {$floorplan_style eq "west_stack_up"} {
  # The stack against the west edge, the FIFO unrotated in the north-east
  # corner with its pins up to the output band.
  lassign [open_stack_rows $stack_free_height [dict get $channel_heights open_stack]] row_0 row_1 row_2 row_3
  set bank_places [dict create \
    0 [list 0.0 $row_0 R0] \
    1 [list 0.0 $row_1 MX] \
    2 [list 0.0 $row_2 R0] \
    3 [list 0.0 $row_3 MX]]
  set channel_height [expr {$row_2 - $row_1 - $bank_height - 2 * $halo_pin_side}]
  set bank_row_0 $row_0
  set bank_row_1 $row_3
  set south_height [expr {$row_0 - $halo_pin_side}]
  set fifo_column [expr {floor(($core_width - $fifo_width) / $site_width) * $site_width}]
  set fifo_orient MX
  set fifo_row [expr {floor(($core_height - $output_band - $fifo_height) / $row_height) * $row_height}]
  set north_height [expr {$core_height - $output_band - $row_3 - $bank_height - $halo_pin_side}]
  set column_width [expr {$fifo_column - $halo_other_sides - ($bank_width + $halo_other_sides)}]
} elseif {$floorplan_style eq "columns"} {
  # FIFO at the north centre under the output band, pins up; banks in two
  # columns against the west and east edges under it, both rows facing one
  # channel.
  set fifo_orient MX
  set fifo_row [expr {floor(($core_height - $output_band - $fifo_height) / $row_height) * $row_height}]
  set fifo_column [snap [expr {($core_width - $fifo_width) / 2}] $site_width]
  set free_height [expr {$fifo_row - $halo_other_sides}]
  set channel_height [dict get $channel_heights columns]
  set stack_height [expr {2 * $bank_height + 2 * $halo_pin_side + $channel_height}]
  set spare_height [expr {$free_height - $stack_height - 2 * $halo_other_sides}]
  set south_height [expr {$spare_height * [share south] / ([share south] + [share north])}]
  set bank_row_0 [expr {ceil(($south_height + $halo_other_sides) / $row_height) * $row_height}]
  set bank_row_1 [expr {ceil(($bank_row_0 + $bank_height + 2 * $halo_pin_side + $channel_height) / $row_height) * $row_height}]
  set channel_height [expr {$bank_row_1 - $bank_row_0 - $bank_height - 2 * $halo_pin_side}]
  set south_height [expr {$bank_row_0 - $halo_other_sides}]
  set north_height [expr {$free_height - $bank_row_1 - $bank_height - $halo_other_sides}]
  set east_column [expr {floor(($core_width - $bank_width) / $site_width) * $site_width}]
  set bank_places [dict create \
    0 [list 0.0 $bank_row_0 MX] \
    1 [list 0.0 $bank_row_1 R0] \
    2 [list $east_column $bank_row_0 MX] \
    3 [list $east_column $bank_row_1 R0]]
  if {$north_height < 0} {
    error "floorplan: the banks reach the FIFO"
  }
} else {
  error "floorplan: unknown style $floorplan_style"
}

dict for {bank place} $bank_places {
  place_sram [dict get $banks $bank] {*}$place
}
place_sram $fifo $fifo_column $fifo_row $fifo_orient

# No rows under the strips. Rows are cut at the pin-side halo on every side,
# since the FIFO's pin edge is a side edge; the blockages below widen the
# other sides.
cut_rows -halo_width_x $halo_pin_side -halo_width_y $halo_pin_side

# Side of a placed macro that its signal pins face, from the pins themselves
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  if {$xs eq ""} {
    error "floorplan: [$inst getName] has no signal pins"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distances [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# keep-outs around every macro, wider away from the pin edge
set core_box [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
set pin_edges {}
foreach inst $macros {
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $halo_other_sides}]
  set bottom [expr {[microns [$box yMin]] - $halo_other_sides}]
  set right [expr {[microns [$box xMax]] + $halo_other_sides}]
  set top [expr {[microns [$box yMax]] + $halo_other_sides}]
  set edge [pin_edge $inst]
  lappend pin_edges "[string map {\\ ""} [$inst getName]] [$inst getOrient] $edge"
  switch $edge {
    north { set top [expr {[microns [$box yMax]] + $halo_pin_side}] }
    south { set bottom [expr {[microns [$box yMin]] - $halo_pin_side}] }
    west  { set left [expr {[microns [$box xMin]] - $halo_pin_side}] }
    east  { set right [expr {[microns [$box xMax]] + $halo_pin_side}] }
  }
  set left [expr {max([lindex $core_box 0], $left)}]
  set right [expr {min([lindex $core_box 2], $right)}]
  set bottom [expr {max([lindex $core_box 1], $bottom)}]
  set top [expr {min([lindex $core_box 3], $top)}]
  create_blockage -region [list $left $bottom $right $top]
}

# In the column floorplan the gaps between the columns carry every
# south-north net, so partial blockages keep their vertical tracks free.
if {$floorplan_style eq "columns"} {
  foreach row [list $bank_row_0 $bank_row_1] {
    set left [expr {$margin + $bank_width + $halo_other_sides}]
    set right [expr {$margin + $east_column - $halo_other_sides}]
    create_blockage -region [list $left [expr {$margin_y + $row}] $right [expr {$margin_y + $row + $bank_height}]] \
      -max_density $gap_max_density
  }
}

# every flop becomes its scan twin before placement, so timing counts scan
source [file join [file dirname [info script]] scan_swap.tcl]
read_constraints $::env(SDC_FILES)

# spare cells, after the swap so that they stay out of the chains
source [file join [file dirname [info script]] spares.tcl]

# pins
# Release 3.1's pins: the hit pins stand where release 3.1's FIFO stood, the
# middle of the north edge, and the west pins where release 3.1's bank rows
# put them, so the pin script runs with that column and those rows.
set fifo_column_placed $fifo_column
set fifo_column [snap [expr {($core_width - $fifo_width) / 2}] $site_width]
set bank_rows_placed [list $bank_row_0 $bank_row_1]
if {$floorplan_style in {east_fifo east_fifo_gap east_fifo_mid west_stack_up}} {
  lassign [open_stack_rows $stack_free_height $release31_channel_height] bank_row_0 - - bank_row_1
}
source [file join [file dirname [info script]] pins.tcl]
set fifo_column $fifo_column_placed
lassign $bank_rows_placed bank_row_0 bank_row_1

# power grid
source [file join [file dirname [info script]] pdn_4.0.tcl]

set outline [open $reports/floorplan.txt w]
puts $outline "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $outline "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "scan_growth_um2 [format %.1f $scan_growth]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "utilization [format %.4f [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]"
puts $outline "floorplan_style $floorplan_style"
puts $outline "flops [dict get $flops south] south, [dict get $flops channel] channel, [dict get $flops north] north"
puts $outline "bank_rows_um [format %.2f $bank_row_0] [format %.2f $bank_row_1]"
puts $outline "fifo_um [format %.2f $fifo_column] [format %.2f $fifo_row] $fifo_orient"
foreach line $pin_edges {
  puts $outline "macro_pin_edge $line"
}
puts $outline "south_band_um [format %.2f $south_height]"
if {[info exists column_width]} {
  puts $outline "logic_column_um [format %.2f $column_width]"
}
puts $outline "channel_um [format %.2f $channel_height]"
puts $outline "north_band_um [format %.2f $north_height]"
puts $outline "spare_clusters $spare_clusters"
puts $outline "spare_cells $spare_count"
close $outline

save_stage floorplan
