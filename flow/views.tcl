# Hand-off views of the final block at one corner (CORNER slow or fast). Each
# corner's Liberty is written in a session of its own: with both corners
# loaded, the fast view takes the slow clock-to-output delays.

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "views: CORNER must be slow or fast, not '$corner'"
}
set views $::env(VIEWS_DIR)
file mkdir $views

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/final.odb

# Functional constraints without the driving cell, which would otherwise be
# counted into every arc of the model.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC_FILES) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
  set copy $views/[file rootname [file tail $sdc]]_view.sdc
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $copy
  file delete $copy
}
set_propagated_clock [all_clocks]
set_wire_values
read_spef $results/final.spef

write_timing_model -library_name lodos_fex_$corner -cell_name lodos_fex $views/lodos_fex_$corner.lib

# corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lodos_fex.lef
  write_verilog -remove_cells $fill_cells $views/lodos_fex.v
  write_sdc -map_hpins $views/lodos_fex.sdc
  file copy -force $results/final.spef $views/lodos_fex_nominal.spef
}
