# Insertion delay and skew over every register of each clock, and the lead of
# the SRAM clock pins, at one corner (CORNER slow or fast) on its own SPEF

source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count $threads

set corner $::env(CORNER)
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "clock tree report: CORNER must be slow or fast, not '$corner'"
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
set ::clock_tree_built 1
read_constraints [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)]
set_propagated_clock [all_clocks]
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
    error "clock tree report: no parasitics file $spef for the $corner corner"
  }
  if {[file mtime $spef] < [file mtime $odb]} {
    error "clock tree report: $spef is older than $odb, so it belongs to an earlier layout"
  }
  read_spef $spef

  # read_spef leaves the nets that the file lacks as they were. Only a driver
  # without loads may go without parasitics (the unread APB inputs).
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
          -> unannotated listed partial partly_listed]} {
    error "clock tree report: unparsed annotation report:\n$text"
  }
  set names [regexp -all -inline {\S+} "$listed $partly_listed"]
  if {[llength $names] != $unannotated + $partial} {
    error "clock tree report: unparsed annotation report:\n$text"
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
    error "clock tree report: $spef leaves [llength $missing] drivers with loads without parasitics or with part of them: [lrange $missing 0 9]"
  }
  set parasitics "extracted parasitics $spef ([file size $spef] bytes), every driver with a load annotated"
  if {$unloaded} {
    append parasitics " ($unloaded without a load have none)"
  }
} elseif {$stage in {routed final}} {
  error "clock tree report: the $stage stage needs its extracted parasitics (SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set failures {}

# midway between early and late arrival, ns
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}

set report [open $reports/clock_tree_${stage}_$corner.txt w]
puts $report "stage $stage, $corner corner, [join [lmap lib $libs { file tail $lib }] {, }]"
puts $report "parasitics: $parasitics"
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s" clock registers min_ns mean_ns max_ns skew_ns]
set clock_means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]

  # a tree must stand between the port and the registers
  set root [$block findBTerm [get_full_name $port]]
  set root_net [$root getNet]
  set root_loads 0
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr root_loads
    if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential]} {
      lappend failures "$name: [[$iterm getInst] getName] hangs on the port net, so the tree is missing"
    }
  }
  if {$root_loads > $cts_cluster_size} {
    lappend failures "$name: the port net has $root_loads loads, so the tree is missing"
  }

  set values {}
  set unclocked 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $sram_cells} continue
    set value [arrival $pin]
    if {$value eq ""} {
      incr unclocked
      continue
    }
    lappend values $value
  }
  if {$unclocked} {
    lappend failures "$name: $unclocked register clock pins have no arrival"
  }
  if {![llength $values]} {
    lappend failures "$name: no registers"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set clock_means $name $mean
  puts $report [format "%-10s %8d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
}

# SRAM clock pins against the mean of the clk registers
puts $report ""
puts $report [format "%-36s %10s %8s" sram arrival_ns lead_ns]
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set name [$inst getName]
  set value [arrival [get_pins $name/$sram_clock_pin]]
  if {$value eq "" || ![dict exists $clock_means clk]} {
    lappend failures "$name/$sram_clock_pin has no clock arrival"
    continue
  }
  puts $report [format "%-36s %10.3f %8.3f" $name $value [expr {[dict get $clock_means clk] - $value}]]
}
if {$srams != 5} {
  lappend failures "expected five SRAMs, found $srams"
}

# clock nets over the fanout limit
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
  if {$loads > $cts_cluster_size} {
    incr over
  }
}
puts $report ""
puts $report "clock nets over a fanout of $cts_cluster_size: $over"

if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
  error "clock tree report: [llength $failures] failures at $stage, $corner:\n[join $failures \n]"
}
puts $report "PASS tree on every clock at $stage, $corner"
close $report
