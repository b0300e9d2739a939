# ECO round on the routed block: the last setup, hold, slew and capacitance
# violations on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/routed.odb
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The kit's rules have one corner, so both corners read the same extraction.
foreach corner {slow fast} {
  read_spef -corner $corner $results/routed.spef
}

proc violations {} {
  return [list \
    setup [worst_slack -max] hold [worst_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
}
set before [violations]
puts "eco: before $before"

# net -> its pins and their cells' places and sizes
proc net_shapes {} {
  global block
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
        [[$inst getMaster] getName]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# The round always runs: sign-off's slow corner reads the capacitance 12%
# above this extraction, so slew and capacitance are repaired with a margin
# even where they meet their limits here.
set old_shapes [net_shapes]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Under a tight slew limit a hold buffer can leave a slow edge at an SRAM
# input, so slew is repaired once more and hold checked again.
if {[info exists eco_repair_after_hold] && $eco_repair_after_hold} {
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new and resized cells move; every other cell is locked in place.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins were added, removed or moved go
set rerouted 0
dict for {name pins} [net_shapes] {
  if {[dict exists $old_shapes $name] && [dict get $old_shapes $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement

set antennas [check_antennas -report_file $reports/antenna_final.rpt]
save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
set after [violations]
puts "eco: after $after"

set summary [open $reports/eco.txt w]
puts $summary [format "%-12s %10s %10s" item before after]
foreach item {setup hold slew capacitance} {
  puts $summary [format "%-12s %10s %10s" $item [dict get $before $item] [dict get $after $item]]
}
puts $summary "antenna_violations $antennas"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/paths_final.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/paths_final.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_final.txt
