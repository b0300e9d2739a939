# Functional ECO on a copy of the released routed block: the netlist edits
# that scripts/eco_diff.py wrote, placement of the new cells only, and routing
# of the nets they touched below Metal5

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# New wires are planned on Metal1 to Metal3, so that Metal5 and TopMetal1
# keep the released wires and straps: the router reaches one layer above a
# net's plan for its vias. It keeps Metal5 in its own range, because it
# routes again every net that has wire above its top layer.
set eco_top_layer Metal3
set_routing_layers -signal $min_routing_layer-$eco_top_layer
dict for {layer adjustment} $layer_adjustments {
  if {$layer in {Metal1 Metal2 Metal3}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# net -> its pins, to find the nets that the edits touch
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# edit commands of the patch
proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_instance {name master} {
  global block db
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master"
  }
  odb::dbInst_create $block $cell $name
}

proc eco_iterm {inst pin} {
  global block
  set instance [$block findInst $inst]
  if {$instance eq "NULL"} {
    error "eco: no instance $inst"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst/$pin"
  }
  return $iterm
}

proc eco_connect {inst pin net} {
  global block
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "eco: no net $net"
  }
  [eco_iterm $inst $pin] connect $target
}

proc eco_disconnect {inst pin} {
  [eco_iterm $inst $pin] disconnect
}

proc eco_remove {inst} {
  global block
  odb::dbInst_destroy [$block findInst $inst]
}

set old_pins [net_pins]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# nets that lost every pin
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied empty nets removed"

# Each new cell starts at the median place of the cells it connects to, so
# that one far load does not pull it away from the rest, and only new cells
# are legalized; every other cell is locked in place.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend added $inst
  }
}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added"

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# wires of every net whose pins changed or moved go
set rerouted {}
dict for {name pins} [net_pins] {
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route again: $rerouted"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

set summary [open $reports/eco.txt w]
puts $summary "cells_added [llength $added]"
puts $summary "nets_routed_again [llength $rerouted]"
puts $summary "setup_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [worst_slack -min]]"
puts $summary "antenna_violations $antennas"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/paths_final.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/paths_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_final.txt
