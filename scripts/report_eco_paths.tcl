# The paths of the release 2.1 reset fix at one corner (CORNER slow or fast),
# on a routed stage and sign-off's extraction of that corner (SPEF): worst
# setup and hold slack of each, or none where the layout has no such path

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "eco paths: CORNER must be slow or fast, not '$corner'"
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
set_wire_values

set spef $::env(SPEF)
if {![file isfile $spef]} {
  error "eco paths: no parasitics file $spef for the $corner corner"
}
if {[file mtime $spef] < [file mtime $odb]} {
  error "eco paths: $spef is older than $odb, so it belongs to an earlier layout"
}
read_spef $spef
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "eco paths: unparsed annotation report:\n$text"
}

# worst slack of the paths that the arguments select, or none
proc worst {delay arguments} {
  with_output_to_variable text {report_checks -path_delay $delay -digits 3 {*}$arguments}
  if {[regexp {No paths found} $text]} {
    return none
  }
  if {![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "eco paths: unparsed report of $arguments:\n$text"
  }
  return [format %+.3f $slack]
}

set req {u_apb_bridge.req$_DFF_PN0_}
set rows [list \
  "apb_penable to the access decision" [list -from [get_ports apb_penable]] \
  "req to the access decision" [list -from [get_pins $req/CLK] -through [get_pins _23171_/A]] \
  "next state of req" [list -to [get_pins $req/D]] \
  "reset of req" [list -to [get_pins $req/RESET_B]] \
  "enable of the request registers" [list -to [get_pins u_apb_bridge.u_request_gate.u_icg/GATE]] \
]

set out [open $::env(REPORT) w]
puts $out "# $corner corner, $odb, [file tail $spef] ([file size $spef] bytes, $unannotated drivers unannotated)"
puts $out "# path setup_ns hold_ns"
foreach {label arguments} $rows {
  puts $out [format "%-40s %8s %8s" $label [worst max $arguments] [worst min $arguments]]
}
close $out
