# Worst setup and hold paths of the final layout at one corner (CORNER slow or
# fast, MODE func or shift), on that corner's extracted parasitics (SPEF). A
# trial's earlier stage (STAGE global_route, no SPEF) is timed on placement
# estimates instead.

source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "report_paths: CORNER must be slow or fast, not '$corner'"
}
set stage final
if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
  set stage $::env(STAGE)
}
set spef $::env(SPEF)
if {$stage eq "final" && ![file exists $spef]} {
  error "report_paths: no parasitics $spef"
}
set mode $::env(MODE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $results/$stage.odb

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC_FILES)
set_propagated_clock [all_clocks]
set_wire_values
if {$stage eq "final"} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set out $::env(PATHS_DIR)
file mkdir $out
set prefix $out/paths_${mode}_$corner
set header "mode $mode, corner $corner, stage $stage, parasitics [expr {$stage eq "final" ? $spef : "placement estimate"}]"

# Twenty paths with details, and the worst endpoints of each group
foreach {side name} {max setup min hold} {
  set channel [open ${prefix}_$name.txt w]
  puts $channel $header
  close $channel
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> ${prefix}_$name.txt
  set channel [open ${prefix}_${name}_endpoints.txt w]
  puts $channel $header
  close $channel
  report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 3 >> ${prefix}_${name}_endpoints.txt
}

# Worst path of each class, setup and hold
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set scan_pins [get_pins -hierarchical */SCD]
set bank_data [get_cells u_sample_packer.bank_wdata*]
set classes [list \
  "sample packer bank write data" [list -to $bank_data] \
  "SRAM read capture" [list -from $srams] \
  "SRAM inputs" [list -to $srams] \
  "discriminator sum to trigger" [list -to [get_cells {g_disc*}]] \
  "extractor" [list -from [get_cells u_extractor.*] -to [get_cells u_extractor.*]] \
  "crossing apb_pclk to clk" [list -from [get_cells {u_apb_bridge.req$* u_apb_bridge.req_*}] -to [get_clocks clk]] \
  "crossing clk to apb_pclk" [list -from [get_cells {u_registers.ack$* u_registers.ack_*}] -to [get_clocks apb_pclk]] \
  "scan data inputs" [list -to $scan_pins] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]] \
  "reset recovery and removal" [list -from [get_cells {u_core_reset_sync.* u_apb_reset_sync.* u_apb_bridge.u_core_reset_flag.*}]]]
set channel [open ${prefix}_classes.txt w]
puts $channel $header
foreach {name selection} $classes {
  foreach side {max min} {
    with_output_to_variable text [list report_checks {*}$selection -path_delay $side -format slack_only -digits 3]
    set values [lmap {line value} [regexp -all -inline -line {^\S.*?\s(-?\d+\.\d+)\s*$} $text] { set value }]
    if {![llength $values]} {
      set worst "none"
    } else {
      set worst [format %.3f [tcl::mathfunc::min {*}$values]]
    }
    puts $channel [format "%-32s %-5s %s" $name [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  }
}
close $channel
foreach {name selection} $classes {
  set file ${prefix}_class_[string map {" " _} $name].txt
  set channel [open $file w]
  puts $channel "$header, class $name"
  close $channel
  report_checks {*}$selection -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  report_checks {*}$selection -path_delay min -fields {slew cap fanout} -digits 3 >> $file
}
