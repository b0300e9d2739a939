# Worst setup and hold paths of the final layout at one corner (CORNER slow or
# fast, MODE func or shift), on that corner's extracted parasitics (SPEF). A
# trial's earlier stage (STAGE global_route, no SPEF) is timed on placement
# estimates instead.

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(PATHS_THREADS)] && $::env(PATHS_THREADS) ne ""} {
  set threads $::env(PATHS_THREADS)
}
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

# The port budgets count from the register nearest the clock's mean arrival,
# which the SDC picks as it is read. The parasitics are read first, so that
# this is the register that sign-off picks.
set ::clock_tree_built 1
if {$stage eq "final"} {
  read_spef $spef
}
read_constraints $::env(MODE_SDC_FILES)
set_propagated_clock [all_clocks]
set_wire_values
if {$stage ne "final"} {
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

# Classes of paths
# Each endpoint's worst path goes to exactly one class, the first below whose
# rule fits its start and end points. A class's figure is then the worst slack
# of the endpoints that it limits, and every endpoint counts somewhere.
set block [ord::get_db_block]
set macros {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    dict set macros $name 1
  } elseif {[regexp {gcp_} [$master getName]]} {
    dict set clock_gates $name/GATE 1
  }
}

# The stall is a net, so its paths are those through the drivers of its
# nets. A release whose stall has copies names every copy in STALL_NETS.
set stall_names stall
if {[info exists ::env(STALL_NETS)] && $::env(STALL_NETS) ne ""} {
  set stall_names $::env(STALL_NETS)
}
set stall_pins {}
foreach name $stall_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "report_paths: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend stall_pins [get_pins [$iterm getName]]
    }
  }
}
if {![llength $stall_pins]} {
  error "report_paths: no driver on the stall nets $stall_names"
}

proc instance_of {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin 0 [expr {$slash - 1}]]
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_name $clock]
}

set class_order {
  "reset recovery and removal" "scan lockup latches" "crossing, apb_pclk to clk" "crossing, clk to apb_pclk"
  "scan data inputs" "stall" "counter clock gate enables" "clock gate enables" "input ports" "output ports"
  "SRAM read capture" "SRAM inputs" "sample packer bank write data" "discriminator" "extractor divider"
  "extractor, other stages"
}

proc path_class {start end role launch capture stalled} {
  global macros clock_gates
  if {$role in {recovery removal} || $start in {rst_n apb_presetn}
      || [regexp {^(u_core_reset_sync|u_apb_reset_sync|u_apb_bridge\.u_core_reset_flag)\.} $start]} {
    return "reset recovery and removal"
  }
  if {[string match scan_lockup_* $start] || [string match scan_lockup_* $end]} {
    return "scan lockup latches"
  }
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossing, $launch to $capture"
  }
  if {[string match */SCD $end]} {
    return "scan data inputs"
  }
  if {$stalled} {
    return "stall"
  }
  if {[dict exists $clock_gates $end]} {
    if {[regexp {^u_registers\..*(drop|discard|strobe_error)_gate\.} $end]} {
      return "counter clock gate enables"
    }
    return "clock gate enables"
  }
  set from [instance_of $start]
  set to [instance_of $end]
  if {$from eq ""} {
    return "input ports"
  }
  if {$to eq ""} {
    return "output ports"
  }
  if {[dict exists $macros $from]} {
    return "SRAM read capture"
  }
  if {[dict exists $macros $to]} {
    return "SRAM inputs"
  }
  if {[string match u_sample_packer.bank_wdata* $end]} {
    return "sample packer bank write data"
  }
  if {[string match g_disc* $end]} {
    return "discriminator"
  }
  if {[string match u_extractor.div* $end]} {
    return "extractor divider"
  }
  if {[string match u_extractor.* $end]} {
    return "extractor, other stages"
  }
  regsub {[./].*$} $end {} unit
  regsub {\[\d+\]$} $unit {} unit
  return "other, $unit"
}

# worst slack through the stall at each endpoint
proc stall_slacks {side} {
  global stall_pins
  set found {}
  foreach path [find_timing_paths -through $stall_pins -path_delay $side -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $end] || $slack < [dict get $found $end]} {
      dict set found $end $slack
    }
  }
  return $found
}

set roles {}
set ends_channel [open ${prefix}_ends.tsv w]
puts $ends_channel [join {side class slack_ns check start end} \t]
set worst {}
set count {}
foreach {side name} {max setup min hold} {
  set stalled [stall_slacks $side]
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint -sort_by_slack] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path slack]
    set role [$path check_role]
    set through_stall [expr {[dict exists $stalled $end] && abs([dict get $stalled $end] - $slack) < 1e-6}]
    set class [path_class $start $end $role [clock_name [get_property $path startpoint_clock]] \
                 [clock_name [get_property $path endpoint_clock]] $through_stall]
    puts $ends_channel [join [list $name $class [format %.4f $slack] $role $start $end] \t]
    foreach key [list $class "all paths" "check $role"] {
      dict incr count $key,$name
      if {![dict exists $worst $key,$name] || $slack < [lindex [dict get $worst $key,$name] 0]} {
        dict set worst $key,$name [list $slack $role $start $end $start_pin $end_pin]
      }
    }
    if {$class ni $class_order} {
      lappend class_order $class
    }
    if {"check $role" ni $roles} {
      lappend roles "check $role"
    }
  }
}
close $ends_channel

# Worst path of each class, setup and hold, one line each, and its report.
# The lines "check ROLE" give the worst of each kind of check, in the side
# where it occurs.
set channel [open ${prefix}_classes.txt w]
puts $channel $header
puts $channel [join {class side worst_ns paths check start end} \t]
foreach role $roles {
  foreach name {setup hold} {
    if {[dict exists $worst $role,$name]} {
      lassign [dict get $worst $role,$name] slack role_name start end
      puts $channel [join [list $role $name [format %.4f $slack] [dict get $count $role,$name] $role_name $start $end] \t]
    }
  }
}
foreach class [concat [list "all paths"] $class_order] {
  set file ${prefix}_class_[regsub -all {[^A-Za-z0-9]+} $class _].txt
  if {$class ne "all paths"} {
    set detail [open $file w]
    puts $detail "$header, class $class"
    close $detail
  }
  foreach {side name} {max setup min hold} {
    if {![dict exists $worst $class,$name]} {
      puts $channel [join [list $class $name none 0 - - -] \t]
      continue
    }
    lassign [dict get $worst $class,$name] slack role start end start_pin end_pin
    puts $channel [join [list $class $name [format %.4f $slack] [dict get $count $class,$name] $role $start $end] \t]
    if {$class ne "all paths"} {
      set from [expr {[instance_of $start] eq "" ? "-from" : "-through"}]
      report_checks $from $start_pin -to $end_pin -path_delay $side -fields {slew cap fanout} -digits 3 >> $file
    }
  }
}
close $channel
