# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/global_place.odb
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# slew, capacitance and fanout, scan_en's tree among them
if {[info exists constant_tree_cleanup] && $constant_tree_cleanup} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  source [file join [file dirname [info script]] constant_trees.tcl]
}
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
save_stage repair

detailed_placement
check_placement
save_stage placed
