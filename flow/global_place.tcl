# Global placement with the scan chains stitched in

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_kit
read_db $results/floorplan.odb
read_constraints $::env(SDC_FILES)
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# a first placement gives the flops their places for stitching
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect
read_constraints $::env(SCAN_SDC_FILES)

# the real one, timed, with the chains in
global_placement -timing_driven -density $place_density

save_stage global_place
