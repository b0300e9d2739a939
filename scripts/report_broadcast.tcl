# Stall, strobe and threshold: worst slack at the slow and fast corner, and the
# registers that each reaches. A register counts as reached when the signal
# gets to one of its pins through logic, or to the enable of the clock gate
# that clocks it.

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

read_kit
set stage $::env(STAGE)
read_db $results/$stage.odb

# Behind the clock tree the clocks are propagated and the port budgets follow
# the tree, and a routed stage takes its extracted parasitics.
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
if {$stage ne "placed"} {
  set_propagated_clock [all_clocks]
}
set_wire_values
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set block [ord::get_db_block]

proc is_clock_gate {master} {
  return [regexp {gcp_} [$master getName]]
}

# flip-flops and latches of the kit
proc is_register {master} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# registers on a clock net, through buffers, inverters and further gates
proc clocked_registers {net} {
  set found {}
  set queue [list $net]
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_register $master]} {
        lappend found [$inst getName]
      } elseif {[is_clock_gate $master] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return $found
}

# {registers gates macros} reached from the nets, through logic and gate enables
proc reach {nets} {
  set registers {}
  set gates {}
  set macros {}
  set queue $nets
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend macros [$inst getName]
      } elseif {[is_clock_gate $master]} {
        if {[[$iterm getMTerm] getName] eq "GATE"} {
          lappend gates [$inst getName]
          foreach gated [output_nets $inst] {
            lappend registers {*}[clocked_registers $gated]
          }
        }
      } elseif {[is_register $master]} {
        if {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
          lappend registers [$inst getName]
        }
      } else {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $gates] [lsort -unique $macros]]
}

proc driver_pins {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  if {![llength $pins]} {
    error "broadcast: no driver on [lmap net $nets { $net getName }]"
  }
  return $pins
}

# worst slack of the paths through the pins, in one corner
proc worst_through {pins corner side} {
  with_output_to_variable text [list report_checks -through $pins -scenes $corner -path_delay $side -format slack_only -digits 3]
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text]
  set values [lmap {line value} $slacks { set value }]
  if {![llength $values]} {
    error "broadcast: no $side path through [get_full_name [lindex $pins 0]] at $corner:\n$text"
  }
  return [tcl::mathfunc::min {*}$values]
}

# the three sources, found by name
set stall [$block findNet stall]
if {$stall eq "NULL"} {
  error "broadcast: no net stall"
}

set strobe_flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] {^u_capture\.sample_strobe(\$.*)?$}]
if {[llength $strobe_flops] != 1} {
  error "broadcast: expected one register u_capture.sample_strobe, found [llength $strobe_flops]"
}
set strobe [[[$block findInst [lindex $strobe_flops 0]] findITerm Q] getNet]
if {$strobe eq "NULL"} {
  error "broadcast: u_capture.sample_strobe drives no net"
}

# The raw threshold is the extractor register, among those named for a
# threshold, whose bits reach the most registers.
set candidates {}
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} continue
  # odb keeps the escapes of bus indexes in names
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(u_extractor\.(?:[a-z_]*threshold|T))(?:\[\d+\])?(?:\$.*)?$} $name -> base]} {
    dict lappend candidates $base $inst
  }
}
if {![dict size $candidates]} {
  error "broadcast: no threshold register in u_extractor"
}
set threshold ""
set threshold_count -1
dict for {base flops} $candidates {
  set nets [lmap flop $flops { [$flop findITerm Q] getNet }]
  set count [llength [lindex [reach $nets] 0]]
  if {$count > $threshold_count} {
    set threshold $base
    set threshold_count $count
    set threshold_nets $nets
  }
}

set sources [list \
  stall "net stall (u_scheduler)" [list $stall] \
  strobe "register u_capture.sample_strobe" [list $strobe] \
  threshold "register $threshold ([llength $threshold_nets] bits)" $threshold_nets]

set report [open $reports/broadcast_$stage.txt w]
puts $report [format "%-10s %9s %9s %9s %9s %10s %6s %7s  %s" signal setup_slow setup_fast hold_slow hold_fast registers gates macros source]
foreach {name label nets} $sources {
  set pins [driver_pins $nets]
  set slacks {}
  foreach {corner side} {slow max fast max slow min fast min} {
    lappend slacks [format %.3f [worst_through $pins $corner $side]]
  }
  lassign [reach $nets] registers gates macros
  puts $report [format "%-10s %9s %9s %9s %9s %10d %6d %7d  %s" $name {*}$slacks \
    [llength $registers] [llength $gates] [llength $macros] $label]
}
puts $report "slack in ns at the stage $stage, $parasitics; registers reached through logic or clock gate enables"
close $report
