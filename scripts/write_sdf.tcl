# SDF of a routed stage at one corner (CORNER slow or fast), from sign-off's
# extraction of that corner (SPEF), for netlist simulation with delays

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "sdf: CORNER must be slow or fast, not '$corner'"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
set odb $::env(DB)
read_db $odb
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]

set spef $::env(SPEF)
if {![file isfile $spef]} {
  error "sdf: no parasitics file $spef for the $corner corner"
}
if {[file mtime $spef] < [file mtime $odb]} {
  error "sdf: $spef is older than $odb, so it belongs to an earlier layout"
}
read_spef $spef
write_sdf -digits 4 -no_timestamp $::env(SDF)
