# Clock tree, early SRAM taps, timing repair at both corners

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/placed.odb
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The SRAM clock pins leave the clock net while the tree is built, so that it
# balances the flops alone, and are hung on an earlier tap of it below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock tree: [$inst getName] has no clock on $sram_clock_pin"
  }
  lappend sram_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}
if {[llength $sram_clock_pins] != 10} {
  error "clock tree: expected five SRAM clock pins, found [expr {[llength $sram_clock_pins] / 2}]"
}

# Spare clock gates, where the layout has them, leave the clock net too, so
# that the tree balances no branch for a flop that does nothing. They are
# hung on taps with room once the tree stands.
set spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [$inst findITerm GCLK] eq "NULL"} continue
  set iterm [$inst findITerm CLK]
  lappend spare_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

# The tree: clusters of at most eight sinks (the kit's fanout limit), gated
# branches behind every clock gate balanced against the free ones
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A release that bounds its tree stops here when the tree came out larger,
# which in release 2.0 pointed to placement cutting the leaf clusters.
if {[info exists cts_max_buffers]} {
  set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_*]]
  puts "clock tree: $tree_buffers buffers, at most $cts_max_buffers"
  if {$tree_buffers > $cts_max_buffers} {
    error "clock tree: $tree_buffers buffers, more than $cts_max_buffers"
  }
}

# mean arrival of the flops on clk
set flop_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
if {![llength $flop_arrivals]} {
  error "clock tree: no register clock pins on clk"
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]

# Taps: nets of the new tree with room for one more load, reached from the
# SRAMs' own clock net through tree buffers alone, never behind a clock gate.
set tree_cells [concat $cts_buffers $cts_root_buffer]
set taps {}
set queue [lsort -unique [lmap {iterm net} $sram_clock_pins { set net }]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} continue
    set tap [[$inst findITerm X] getNet]
    if {$tap eq "NULL"} continue
    lappend queue $tap
    set loads [llength [lsearch -all -inline -not [lmap load [$tap getITerms] { $load isInputSignal }] 0]]
    if {$loads >= $cts_cluster_size} continue
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend taps [list $tap $arrival $x $y]
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from a tap
# early enough for the lead window. The wire to the buffer is hard to foretell,
# so taps are tried from the nearest outwards until the lead as timed fits.
set tap_report [open $reports/clock_taps.txt w]
puts $tap_report "flop_mean_arrival_ns [format %.3f $flop_mean]"
lassign $sram_clock_lead lead_low lead_high
foreach {iterm old_net} $sram_clock_pins {
  set macro [$iterm getInst]
  set macro_name [$macro getName]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$flop_mean - $arrival < $lead_low || $distance > $sram_tap_reach} continue
    lappend candidates [list {*}$tap $distance]
  }

  # The buffer stands just outside the keep-out on the pin edge, the edge
  # nearest the clock pin.
  set macro_box [$macro getBBox]
  set edge_distances [dict create \
    south [expr {$pin_y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $pin_y}] \
    west [expr {$pin_x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $pin_x}]]
  set pin_edge [lindex [lsort -real -stride 2 -index 1 $edge_distances] 0]
  set buffer_x $pin_x
  set buffer_y $pin_y
  set buffer_width [[[ord::get_db] findMaster $sram_tap_buffer] getWidth]
  switch $pin_edge {
    north { set buffer_y [expr {[$macro_box yMax] + [dbu [expr {$halo_pin_side + 2.0}]]}] }
    south { set buffer_y [expr {[$macro_box yMin] - [dbu [expr {$halo_pin_side + 6.0}]]}] }
    west  { set buffer_x [expr {[$macro_box xMin] - [dbu [expr {$halo_pin_side + 2.0}]] - $buffer_width}] }
    east  { set buffer_x [expr {[$macro_box xMax] + [dbu [expr {$halo_pin_side + 2.0}]]}] }
  }
  set name [string map {\\ "" [ _ ] _ . _} $macro_name]

  set lead ""
  set trials 0
  foreach candidate [lsort -real -index 4 $candidates] {
    lassign $candidate net arrival x y distance
    if {[incr trials] > $sram_tap_trials} break
    $iterm connect $net
    set buffer [insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins $macro_name/$sram_clock_pin] \
      -location [list [microns $buffer_x] [microns $buffer_y]] -buffer_name ${name}_clock_tap -net_name ${name}_clock]
    estimate_parasitics -placement
    set lead [expr {$flop_mean - [get_property [get_pins $macro_name/$sram_clock_pin] arrival_max_rise]}]
    if {$lead >= $lead_low && $lead <= $lead_high} {
      set index [lsearch -exact $taps [lrange $candidate 0 3]]
      set taps [lreplace $taps $index $index]
      break
    }
    # undo the try
    set buffer_inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    set buffer_net [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer_inst
    odb::dbNet_destroy $buffer_net
    set lead ""
  }
  if {$lead eq ""} {
    error "clock tree: no tap within $sram_tap_reach um gives $macro_name a lead of $sram_clock_lead ns"
  }
  puts $tap_report "$macro_name tap [$net getName] distance_um [format %.0f $distance] lead_ns [format %.3f $lead]"
}
close $tap_report

# each spare clock gate on the nearest tap with room for one more load
foreach {iterm old_net} $spare_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set loads [llength [lsearch -all -inline -not [lmap load [$net getITerms] { $load isInputSignal }] 0]]
    if {$loads >= $cts_cluster_size} continue
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "clock tree: no tap with room for [[$iterm getInst] getName]"
  }
  $iterm connect [lindex $best 0]
}

# Port budgets follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
save_stage clock_tree
