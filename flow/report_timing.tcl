# Placed timing at the slow corner alone, with the flow SDC (5% derates and
# 0.21 ns setup uncertainty)

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/$::env(STAGE).odb
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_wire_values
estimate_parasitics -placement

set stage $::env(STAGE)
set summary [open $reports/timing_$stage.txt w]
puts $summary "corner slow_1p08V_125C"
puts $summary "wns_ns [format %.3f [expr {min(0.0, [worst_slack -max])}]]"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "tns_ns [format %.3f [total_negative_slack -max]]"
close $summary

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/paths_$stage.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 3 > $reports/endpoints_$stage.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$stage.txt
