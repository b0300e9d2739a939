# Global route, timing repair on its parasitics, antenna diodes

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/clock_tree.odb
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing

# antenna diodes where the routes need them
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
global_connect

set summary [open $reports/global_route.txt w]
puts $summary "wns_slow_fast_ns [format %.3f [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [worst_slack -min]]"
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/paths_global_route.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $reports/paths_global_route.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_global_route.txt
save_stage global_route
