# Stall, strobe and threshold at one corner (CORNER slow or fast): worst slack
# and the registers that each reaches, with the stall's and strobe's reach by unit

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

# One corner per session, with only that corner's libraries and parasitics.
# The annotation count below looks only at the first corner of a session, so
# with both corners loaded a fast SPEF that misses nets would go unnoticed.
set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "broadcast: CORNER must be slow or fast, not '$corner'"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
set stage $::env(STAGE)
set odb $results/$stage.odb
read_db $odb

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

set block [ord::get_db_block]

# loads on the net of a driver, an input port or an instance pin; -1 if the
# name is unknown
proc driver_loads {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set slash [string last / $name]
    if {$slash < 0} {
      return -1
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      return -1
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      return -1
    }
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "broadcast: no parasitics file $spef for the $corner corner"
  }
  if {[file mtime $spef] < [file mtime $odb]} {
    error "broadcast: $spef is older than $odb, so it belongs to an earlier layout"
  }
  read_spef $spef

  # read_spef leaves the nets that the file lacks as they were. Only a driver
  # without loads may go without parasitics (the unread APB inputs).
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
          -> unannotated listed partial partly_listed]} {
    error "broadcast: unparsed annotation report:\n$text"
  }
  set names [regexp -all -inline {\S+} "$listed $partly_listed"]
  if {[llength $names] != $unannotated + $partial} {
    error "broadcast: unparsed annotation report:\n$text"
  }
  set unloaded 0
  set missing {}
  foreach name $names {
    if {[driver_loads $block $name] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "broadcast: $spef leaves [llength $missing] drivers with loads without parasitics or with part of them: [lrange $missing 0 9]"
  }
  set parasitics "extracted parasitics $spef ([file size $spef] bytes), every driver with a load annotated"
  if {$unloaded} {
    append parasitics " ($unloaded without a load have none)"
  }
} elseif {$stage in {routed final}} {
  error "broadcast: the $stage stage needs its extracted parasitics (SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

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

# {registers gates macros by_pin by_gate} reached from the nets, through logic
# and gate enables; by_pin and by_gate split the registers by the way in
proc reach {nets} {
  set by_pin {}
  set by_gate {}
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
            lappend by_gate {*}[clocked_registers $gated]
          }
        }
      } elseif {[is_register $master]} {
        if {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N}} {
          lappend by_pin [$inst getName]
        }
      } else {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  set by_pin [lsort -unique $by_pin]
  set by_gate [lsort -unique $by_gate]
  set registers [lsort -unique [concat $by_pin $by_gate]]
  return [list $registers [lsort -unique $gates] [lsort -unique $macros] $by_pin $by_gate]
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

# worst slack of the paths through the pins
proc worst_through {pins side} {
  with_output_to_variable text [list report_checks -through $pins -path_delay $side -format slack_only -digits 3]
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text]
  set values [lmap {line value} $slacks { set value }]
  if {![llength $values]} {
    error "broadcast: no $side path through [get_full_name [lindex $pins 0]]:\n$text"
  }
  return [tcl::mathfunc::min {*}$values]
}

# the three sources, found by name. A release whose stall has copies names
# every copy's net in STALL_NETS, and the stall is traced from all of them.
set stall_names stall
if {[info exists ::env(STALL_NETS)] && $::env(STALL_NETS) ne ""} {
  set stall_names $::env(STALL_NETS)
}
set stall_nets {}
foreach name $stall_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "broadcast: no net $name"
  }
  lappend stall_nets $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort $nets]
}

# Synthesis takes the stall's complement from the gate in front of the named
# net as well (the scheduler's step and load gates hang there), so the stall
# is traced from the first driver behind buffers, inverters and delay cells,
# together with any copy of that gate on the same inputs.
set stall {}
set stall_labels {}
foreach stall_net $stall_nets {
  set stall_root $stall_net
  while 1 {
    set driver [driver_of $stall_root]
    if {$driver eq ""} {
      error "broadcast: no driver behind net [$stall_net getName]"
    }
    set root_inst [$driver getInst]
    set root_inputs [input_nets $root_inst]
    if {![llength $root_inputs]} {
      error "broadcast: no logic behind net [$stall_net getName]"
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$root_inst getMaster] getName]]} break
    set stall_root [lindex $root_inputs 0]
  }
  set roots [list $stall_root]
  foreach iterm [[lindex $root_inputs 0] getITerms] {
    set other [$iterm getInst]
    if {$other ne $root_inst && [$other getMaster] eq [$root_inst getMaster] && [input_nets $other] eq $root_inputs} {
      lappend roots {*}[output_nets $other]
    }
  }
  lappend stall {*}$roots
  set label "net [$stall_net getName] behind [$root_inst getName] ([[$root_inst getMaster] getName])"
  if {[llength $roots] > 1} {
    append label " and [expr {[llength $roots] - 1}] copies"
  }
  lappend stall_labels $label
}
set stall_label [join $stall_labels ", "]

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
  stall $stall_label $stall \
  strobe "register u_capture.sample_strobe" [list $strobe] \
  threshold "register $threshold ([llength $threshold_nets] bits)" $threshold_nets]

set report [open $reports/broadcast_${stage}_$corner.txt w]
puts $report "stage $stage, $corner corner, [join [lmap lib $libs { file tail $lib }] {, }]"
puts $report "parasitics: $parasitics"
puts $report ""
puts $report [format "%-10s %9s %9s %10s %6s %7s  %s" signal setup_ns hold_ns registers gates macros source]
set reached {}
foreach {name label nets} $sources {
  set pins [driver_pins $nets]
  set setup [format %.3f [worst_through $pins max]]
  set hold [format %.3f [worst_through $pins min]]
  set found [reach $nets]
  dict set reached $name $found
  lassign $found registers gates macros
  puts $report [format "%-10s %9s %9s %10d %6d %7d  %s" $name $setup $hold \
    [llength $registers] [llength $gates] [llength $macros] $label]
}
puts $report ""
puts $report "Worst slack in ns over the paths through each source. A register counts as reached"
puts $report "when the source gets to one of its pins through logic, or to the enable of the clock"
puts $report "gate that clocks it (broadcast_${stage}_units.txt gives the split by unit)."
close $report

# Reach by unit. The layout keeps the RTL hierarchy in each name, with the
# synthesis suffix of the register type ($_DFF_PP0_) behind the bit index.
set units {
  scheduler        {^u_scheduler\.}
  extractor        {^u_extractor\.}
  "record packer"  {^u_record_packer\.}
  "window queue"   {^u_window_queue\.}
  "bank ports"     {^g_bank\[\d+\]\.u_bank\.}
  "output stage and FIFO control" {^(u_output_fifo\.|hit_)}
  discriminators   {^g_disc\[\d+\]\.u_disc\.}
  "sample packer"  {^u_sample_packer\.}
  "input capture"  {^u_capture\.}
  "register file and bridge" {^(u_registers|u_apb_bridge)\.}
  "reset synchronizers" {^u_(core|apb)_reset_sync\.}
  "scan lockup latches" {^scan_lockup_}
}

proc unit_of {name} {
  global units
  foreach {unit pattern} $units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# RTL register of a bit: no escapes, no synthesis suffix, no bit index, and
# generate indexes as [*]
proc register_of {name} {
  regsub {\$.*$} $name "" name
  regsub {\[\d+\]$} $name "" name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

set register_units {}
set gate_units {}
set bits_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[is_register $master]} {
    dict lappend register_units [unit_of $name] $name
    dict incr bits_of [register_of $name]
  } elseif {[is_clock_gate $master]} {
    dict lappend gate_units [unit_of $name] $name
  }
}

proc plain {names} {
  return [lmap name $names { string map {\\ ""} $name }]
}

foreach signal {stall strobe} {
  lassign [dict get $reached $signal] registers gates macros by_pin by_gate
  foreach item {registers gates by_pin by_gate} {
    set set_$item {}
    foreach name [plain [set $item]] {
      dict set set_$item $name 1
    }
  }
  set pin_only [dict filter $set_by_pin script {name value} { expr {![dict exists $set_by_gate $name]} }]
  dict set hit $signal registers $set_registers
  dict set hit $signal gates $set_gates
  dict set hit $signal pin_only $pin_only
  dict set hit $signal by_pin [dict size $set_by_pin]
  dict set hit $signal by_gate [dict size $set_by_gate]
  dict set hit $signal both [expr {[dict size $set_by_pin] - [dict size $pin_only]}]
}

set report [open $reports/broadcast_${stage}_units.txt w]
puts $report "Reach of the stall and the sample strobe by unit, at the stage $stage"
puts $report ""
puts $report [format "%-30s %9s %7s %7s %7s %7s %6s %6s %6s" unit registers stall not strobe not gates stall strobe]
set totals {0 0 0 0 0 0 0 0}
foreach unit [concat [dict keys $units] other] {
  set names [expr {[dict exists $register_units $unit] ? [dict get $register_units $unit] : {}}]
  set unit_gates [expr {[dict exists $gate_units $unit] ? [dict get $gate_units $unit] : {}}]
  if {![llength $names] && ![llength $unit_gates]} continue
  set row [llength $names]
  foreach signal {stall strobe} {
    set count 0
    foreach name $names {
      if {[dict exists $hit $signal registers $name]} {
        incr count
      }
    }
    lappend row $count [expr {[llength $names] - $count}]
  }
  lappend row [llength $unit_gates]
  foreach signal {stall strobe} {
    set count 0
    foreach name $unit_gates {
      if {[dict exists $hit $signal gates $name]} {
        incr count
      }
    }
    lappend row $count
  }
  set totals [lmap total $totals value $row { expr {$total + $value} }]
  puts $report [format "%-30s %9d %7d %7d %7d %7d %6d %6d %6d" $unit {*}$row]
}
puts $report [format "%-30s %9d %7d %7d %7d %7d %6d %6d %6d" total {*}$totals]

# registers by RTL name and unit, those that the signal does not reach or
# reaches at a pin only
proc grouped {signal unit_list kind} {
  global register_units hit
  set found {}
  foreach unit $unit_list {
    if {![dict exists $register_units $unit]} continue
    foreach name [dict get $register_units $unit] {
      set reached [dict exists $hit $signal registers $name]
      set pin_only [dict exists $hit $signal pin_only $name]
      if {($kind eq "unreached" && !$reached) || ($kind eq "pin_only" && $pin_only)} {
        dict incr found "$unit|[register_of $name]"
      }
    }
  }
  return $found
}

proc put_grouped {report found} {
  global bits_of
  puts $report [format "%-16s %-44s %5s %5s" unit register bits of]
  if {![dict size $found]} {
    puts $report "none"
  }
  dict for {key count} $found {
    lassign [split $key |] unit register
    puts $report [format "%-16s %-44s %5d %5d" $unit $register $count [dict get $bits_of $register]]
  }
}

foreach {signal unit_list} {
  stall {scheduler extractor "record packer"}
  strobe {discriminators "sample packer"}
} {
  set names "[join [lrange $unit_list 0 end-1] {, }] and [lindex $unit_list end]"
  puts $report ""
  puts $report "Registers of the $names that the $signal does not reach"
  puts $report ""
  put_grouped $report [grouped $signal $unit_list unreached]

  set gates {}
  foreach unit $unit_list {
    if {![dict exists $gate_units $unit]} continue
    foreach name [dict get $gate_units $unit] {
      if {![dict exists $hit $signal gates $name]} {
        lappend gates $name
      }
    }
  }
  puts $report ""
  puts $report "Clock gates of these units whose enable the $signal does not reach: [expr {[llength $gates] ? [join $gates {, }] : "none"}]"

  # A register reached at its data pin alone sits on a clock that the signal
  # does not gate: either a hold through a feedback multiplexer or a register
  # that keeps running.
  puts $report ""
  puts $report "Registers of the $names that the $signal reaches at a data pin only, on a clock that it does not gate"
  puts $report ""
  put_grouped $report [grouped $signal $unit_list pin_only]
}

puts $report ""
foreach signal {stall strobe} {
  puts $report "The $signal reaches [dict get $hit $signal by_pin] registers through logic at a pin other than\
    the clock, and [dict get $hit $signal by_gate] through the enable of a clock gate ([dict get $hit $signal both] both ways)."
}
puts $report ""
puts $report "A register counts as reached when the signal gets to one of its pins other than the clock"
puts $report "through combinational logic (in practice the data input), or to the enable of a clock gate"
puts $report "above it through buffers, inverters and further gates. Reached means that the register's"
puts $report "next value depends on the signal, not that the signal holds it, so a register on the free"
puts $report "clock whose next value depends on the stall counts as reached. Scan flops and lockup"
puts $report "latches count as registers and clock gates do not."
close $report
