# Scan chains, stitched by location after a first global placement
#
# The flops are cut into scan_chains horizontal bands of equal count. Each band
# is walked as a snake over four strips, so that its chain starts and ends near
# the west edge, where the scan pins are. The apb_pclk flops form one segment
# inside the chain that passes nearest to them, with a lockup latch at either
# end. A flop whose only load is the D pin of another flop of its clock (the
# first stage of a synchronizer, for one) is kept right before that flop, so
# that no chain ends on such a stage or adds a load to it.

set scan_flop_masters [dict values $scan_twins]

proc is_scan_flop {inst} {
  global scan_flop_masters
  return [expr {[lsearch -exact $scan_flop_masters [[$inst getMaster] getName]] >= 0}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set input [$driver findITerm A]
      } elseif {[regexp {gcp_} $master]} {
        set input [$driver findITerm CLK]
      } else {
        error "scan: clock net [$net getName] is driven by [$driver getName] ($master)"
      }
      set root [clock_root [$input getNet]]
    }
  }
  if {$root eq ""} {
    error "scan: clock net [$net getName] has no source"
  }
  set clock_root_of($net) $root
  return $root
}

# flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
  lappend flops $inst
  set clock_of($inst) [clock_root [[$inst findITerm CLK] getNet]]
}
set clocks [lsort -unique [lmap flop $flops { set clock_of($flop) }]]
if {[llength $clocks] != 2 || [lsearch $clocks clk] < 0 || [lsearch $clocks apb_pclk] < 0} {
  error "scan: expected flops on clk and apb_pclk, found $clocks"
}

# links: a flop whose output only feeds the D pin of one flop of its clock
foreach flop $flops {
  set loads {}
  foreach iterm [$flop getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend loads port
    }
  }
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [is_scan_flop $next] && $clock_of($next) eq $clock_of($flop)} {
    set follower($flop) $next
    set leader($next) $flop
  }
}

# Units: strings of linked flops, placed at their first flop.
set units {clk {} apb_pclk {}}
foreach flop $flops {
  if {[info exists leader($flop)]} continue
  set string [list $flop]
  set member $flop
  while {[info exists follower($member)]} {
    set member $follower($member)
    lappend string $member
  }
  dict lappend units $clock_of($flop) [list {*}[inst_center $flop] $string]
}
set flop_count [llength $flops]
set apb_units [dict get $units apb_pclk]
set apb_count [tcl::mathop::+ {*}[lmap unit $apb_units { llength [lindex $unit 2] }]]

# order a list of units as a snake over strips, starting west
proc snake {units strips} {
  if {![llength $units]} {
    return {}
  }
  set units [lsort -integer -index 1 $units]
  set per_strip [expr {int(ceil(double([llength $units]) / $strips))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $units [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    if {$strip % 2 == 0} {
      set part [lsort -integer -index 0 $part]
    } else {
      set part [lsort -integer -decreasing -index 0 $part]
    }
    lappend order {*}$part
  }
  return $order
}

# The chain that takes the APB segment is the one whose band holds the
# segment's centre; its clk part is shorter by the segment's length.
set apb_y [expr {[tcl::mathop::+ {*}[lmap unit $apb_units { lindex $unit 1 }]] / [llength $apb_units]}]
set clk_units [lsort -integer -index 1 [dict get $units clk]]
set below 0
foreach unit $clk_units {
  if {[lindex $unit 1] < $apb_y} {
    incr below [llength [lindex $unit 2]]
  }
}
set target [expr {double($flop_count) / $scan_chains}]
set apb_chain [expr {min($scan_chains - 1, int($below / $target))}]

set chains {}
set index 0
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set quota [expr {round(($chain + 1) * $target) - round($chain * $target)}]
  if {$chain == $apb_chain} {
    set quota [expr {$quota - $apb_count}]
  }
  set band {}
  set count 0
  while {$index < [llength $clk_units] && ($count < $quota || $chain == $scan_chains - 1)} {
    set unit [lindex $clk_units $index]
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    incr index
  }
  set order [snake $band 4]

  # APB segment, spliced in where the snake passes nearest to its centre
  if {$chain == $apb_chain} {
    set apb_x [expr {[tcl::mathop::+ {*}[lmap unit $apb_units { lindex $unit 0 }]] / [llength $apb_units]}]
    set nearest 0
    set best ""
    set position 0
    foreach unit $order {
      set distance [expr {abs([lindex $unit 0] - $apb_x) + abs([lindex $unit 1] - $apb_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $position
      }
      incr position
    }
    # clk flops on both sides, so that the scan pins stay on clk
    set nearest [expr {min($nearest, [llength $order] - 2)}]
    set segment [snake $apb_units 2]
    set order [concat [lrange $order 0 $nearest] $segment [lrange $order [expr {$nearest + 1}] end]]
  }

  set members {}
  foreach unit $order {
    lappend members {*}[lindex $unit 2]
  }
  lappend chains $members
}

# lockup latches: transparent while the launching clock is low, reset held off
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster $tie_high_cell]
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_high]
[$tie findITerm L_HI] connect $tie_net

proc scan_out_net {inst} {
  global block
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

set lockups 0
set report [open $reports/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_clock clk
  set previous ""
  set elements {}
  foreach flop $members {
    if {$clock_of($flop) ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      incr lockups
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [port_net $block $previous_clock]
      [$latch findITerm RESET_B] connect $tie_net
      set latch_net [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $latch_net
      lassign [inst_center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend elements "[$latch getName] lockup $previous_clock"
      set previous_net $latch_net
      set previous_clock $clock_of($flop)
    }
    [$flop findITerm SCD] connect $previous_net
    lappend elements "[$flop getName] flop $clock_of($flop)"
    set previous_net [scan_out_net $flop]
    set previous $flop
  }
  if {$previous_clock ne "clk"} {
    error "scan: chain $chain ends on $previous_clock"
  }

  # The scan output was tied low in the RTL; it now takes the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    $old_net rename "scan_out_tie_$chain"
    set readers [lsearch -all -inline -not [lmap iterm [$old_net getITerms] { $iterm isInputSignal }] 0]
    if {![llength $readers] && ![llength [$old_net getBTerms]]} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous_net

  lappend lengths [llength $members]
  puts $report "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] flops [llength $members]"
  foreach element $elements {
    puts $report "  $element"
  }
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / ($flop_count / double($scan_chains))}]
puts "scan: $flop_count flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches, APB segment in chain $apb_chain"
if {$spread > 0.10} {
  error "scan: chains differ by [format %.1f [expr {100 * $spread}]]% of their mean length"
}
