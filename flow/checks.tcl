# CI checks on a placed stage: every endpoint constrained, every constraint
# matching, macros legal, every supply pin on the grid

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
set stage $::env(STAGE)
read_db $results/$stage.odb
set block [ord::get_db_block]
set failures {}

# A query that finds nothing is an error while the constraints are read.
foreach query {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename ::$query ::checks_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checks_QUERY {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
foreach sdc [concat $::env(SDC_FILES) $::env(SCAN_SDC_FILES)] {
  if {[catch {read_sdc $sdc} message]} {
    lappend failures "constraints: $sdc: $message"
  }
}

# unconstrained endpoints, unclocked registers, loops
set setup_report $reports/check_setup_$stage.txt
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text \n] 0] (see $setup_report)"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other left bottom right top} $boxes {
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {![llength $boxes]} {
  lappend failures "no macros found"
}

# supplies: every power and ground pin on VDD or VSS, and each grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      if {$unconnected < 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  lappend failures "... $unconnected unconnected supply pins in all"
}
# Cells lie on their rows only after detailed placement; before that the grid
# is checked alone and the pins by their nets above.
set grid_options {}
if {$stage ne "placed"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "power grid $net: $message"
  }
}

set summary [open $reports/checks_$stage.txt w]
if {[llength $failures]} {
  foreach failure $failures {
    puts $summary "FAIL $failure"
  }
  close $summary
  error "checks: [llength $failures] failures on $stage:\n[join $failures \n]"
}
puts $summary "PASS constraints, endpoints, macros and supplies on $stage"
close $summary
