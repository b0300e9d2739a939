# Fill, detailed routing and extraction of the routed block

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/global_route.odb
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Fill goes in ahead of the router, so that it routes around the fill's pins.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set antennas [check_antennas -report_file $reports/antenna_routed.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed

extract_parasitics -ext_model_file $extraction_rules
write_spef $results/routed.spef
read_spef $results/routed.spef
report_worst_slack -max
report_worst_slack -min

set summary [open $reports/routed.txt w]
puts $summary "wns_ns [format %.3f [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_slack_ns [format %.3f [worst_slack -min]]"
puts $summary "antenna_violations $antennas"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_routed.txt
