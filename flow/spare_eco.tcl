# Metal-only ECO on a copy of the routed release 2.0 block: the spare-cell
# edits that scripts/spare_eco.py wrote, and routing of the nets they touched.
# No cell is added, moved or resized, and fill stays as it is.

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

# The touched nets keep to Metal1 to Metal3, so that Via3 and the layers
# above it keep every shape. The router keeps its whole range, since it
# routes again every net with wire above its top layer.
set eco_top_layer Metal3
set_routing_layers -signal $min_routing_layer-$eco_top_layer
dict for {layer adjustment} $layer_adjustments {
  if {$layer in {Metal1 Metal2 Metal3}} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# net -> its pins
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend list [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# edit commands
proc eco_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create $block $name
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

# Spares and their tie nets are dont_touch, which stops any connection, so
# each edit lifts it and sets it again.
proc eco_edit {iterm command args} {
  set instance [$iterm getInst]
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set net [$iterm getNet]
  set net_kept 0
  if {$net ne "NULL"} {
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  $iterm $command {*}$args
  if {$net ne "NULL"} {
    $net setDoNotTouch $net_kept
  }
  $instance setDoNotTouch $kept
}

proc eco_connect {inst pin net} {
  global block
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    error "eco: no net $net"
  }
  eco_edit [eco_iterm $inst $pin] connect $target
}

proc eco_disconnect {inst pin} {
  eco_edit [eco_iterm $inst $pin] disconnect
}

set old_pins [net_pins]
set old_empty {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict set old_empty [$net getName] 1
  }
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(ECO_EDITS)

# a net that the edits left without a pin goes with its wires
set emptied {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $old_empty [$net getName]]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend emptied [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $emptied] empty nets removed: $emptied"

# Wires of every net that lost a pin go. A net that only gained pins keeps
# its wire for the router to extend, unless the wire leaves the layers below.
set rerouted {}
set extended {}
dict for {name pins} [net_pins] {
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
  set net [$block findNet $name]
  set kept 0
  if {[dict exists $old_pins $name]} {
    set kept 1
    foreach pin [dict get $old_pins $name] {
      if {$pin ni $pins} {
        set kept 0
      }
    }
  }
  if {$kept} {
    lappend extended $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $extended] nets keep their wire: $extended"
puts "eco: [llength $rerouted] nets to route: $rerouted"
net_layers $rerouted $min_routing_layer-$eco_top_layer
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $reports/antenna_final.rpt]
set wiring [check_wiring -verbose]
if {$wiring > 0} {
  error "eco: $wiring wiring faults after routing"
}

# the cells are as they were
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]
      || [dict get $old_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name is new, moved or resized"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $old_cells]} {
  error "eco: $changed_cells cells changed"
}
save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}

set summary [open $reports/eco.txt w]
puts $summary "cells_changed $changed_cells"
puts $summary "nets_removed [llength $emptied]"
puts $summary "nets_routed_again [llength $rerouted]"
puts $summary "setup_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [worst_slack -min]]"
puts $summary "nets_extended [llength $extended]"
puts $summary "antenna_violations $antennas"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/paths_final.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/paths_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_final.txt
