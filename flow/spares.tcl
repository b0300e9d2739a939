# Spare cells: one cluster of every kind on a square grid over the rows,
# each cluster abutted in one row, locked, inputs on tie cells. The spare
# flop is a scan flop outside the chains, held out of reset. Its clock comes
# through the cluster's spare clock gate, whose enable is tied low and whose
# test enable follows scan_en, so that it draws no clock power in use.

set spare_count 0
set spare_clusters 0

# the kinds in the order they stand in a cluster, and the cluster's width
set spare_list {}
set cluster_width 0.0
dict for {kind count} $spare_cells {
  set master [$db findMaster $kind]
  if {$master eq "NULL"} {
    error "spares: no cell $kind"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_list $master
    set cluster_width [expr {$cluster_width + [microns [$master getWidth]]}]
  }
}
# inputs tied low, reset pins tied high, and the pins that clock and scan
# take over
proc spare_pin_use {mterm} {
  set name [$mterm getName]
  if {[$mterm getSigType] eq "CLOCK" || $name eq "CLK"} {
    return clock
  }
  set is_gate [expr {[[$mterm getMaster] findMTerm GCLK] ne "NULL"}]
  if {$name eq "SCE" && $is_gate} {
    return scan_enable
  }
  if {$name eq "RESET_B"} {
    return high
  }
  return low
}
set tie_masters [dict create low [$db findMaster $spare_tie_low] high [$db findMaster $spare_tie_high]]
set tie_inputs {low 0 high 0}
foreach master $spare_list {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set use [spare_pin_use $mterm]
    if {$use in {low high}} {
      dict incr tie_inputs $use
    }
  }
}
set tie_counts {}
foreach level {low high} {
  set count [expr {([dict get $tie_inputs $level] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  dict set tie_counts $level $count
  set cluster_width [expr {$cluster_width + $count * [microns [[dict get $tie_masters $level] getWidth]]}]
}

# Free stretches of the rows: a row less every placement blockage over it,
# since the legality check allows no fixed cell under one
set hard_boxes {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach hard $hard_boxes {
    lassign $hard left bottom right top
    if {$top <= $y || $bottom >= [$box yMax]} continue
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$right <= $from || $left >= $to} {
        lappend cut $span
        continue
      }
      if {$left > $from} { lappend cut [list $from $left] }
      if {$right < $to} { lappend cut [list $right $to] }
    }
    set spans $cut
  }
  foreach span $spans {
    lappend stretches [list {*}$span $y [$row getOrient] [$box xMin]]
  }
}

# Each grid point takes the nearest place in a free stretch that no other
# cluster holds.
set width_dbu [dbu $cluster_width]
set site_dbu [dbu $site_width]
set pitch_dbu [dbu $spare_pitch]
set core_rect [$block getCoreArea]
set columns [expr {int(ceil(([$core_rect dx]) / double($pitch_dbu)))}]
set rows [expr {int(ceil(([$core_rect dy]) / double($pitch_dbu)))}]
set step_x [expr {[$core_rect dx] / double($columns)}]
set step_y [expr {[$core_rect dy] / double($rows)}]
set taken {}
set clk_net [port_net $block clk]
set scan_enable [port_net $block scan_en]
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column_index 0} {$column_index < $columns} {incr column_index} {
    set want_x [expr {[$core_rect xMin] + ($column_index + 0.5) * $step_x - $width_dbu / 2.0}]
    set want_y [expr {[$core_rect yMin] + ($row_index + 0.5) * $step_y}]
    set best {}
    foreach stretch $stretches {
      lassign $stretch from to y orient origin
      if {$to - $from < $width_dbu} continue

      # on the row's own sites, which a blockage edge need not meet
      set x [expr {min(max($want_x, $from), $to - $width_dbu)}]
      set x [expr {$origin + int(ceil(($x - $origin) / double($site_dbu))) * $site_dbu}]
      if {$x + $width_dbu > $to} continue
      set clash 0
      foreach other $taken {
        lassign $other other_x other_y
        if {$other_y == $y && abs($other_x - $x) < $width_dbu} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      set distance [expr {abs($x - $want_x) + abs($y - $want_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $orient]
      }
    }
    if {$best eq ""} {
      error "spares: no free place near grid point $column_index $row_index"
    }
    lassign $best distance x y orient
    lappend taken [list $x $y]

    # the cluster, its tie cells last
    set prefix ${spare_prefix}_${column_index}_${row_index}
    set cells {}
    set kinds {}
    foreach master $spare_list {
      set kind [regsub {^sg13g2_} [$master getName] ""]
      set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$number + 1}]
      lappend cells [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
    }
    set ties {}
    set tie_nets {low {} high {}}
    dict for {level count} $tie_counts {
      for {set index 0} {$index < $count} {incr index} {
        set tie [odb::dbInst_create $block [dict get $tie_masters $level] ${prefix}_tie_${level}_$index]
        lappend ties $tie
        set net [odb::dbNet_create $block [$tie getName]_out]
        [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
        dict lappend tie_nets $level $net
      }
    }
    set place_x $x
    foreach inst [concat $cells $ties] {
      $inst setOrient $orient
      $inst setLocation $place_x $y
      $inst setPlacementStatus LOCKED
      set place_x [expr {$place_x + [[$inst getMaster] getWidth]}]
    }

    # the clock gate's output, if the cluster has one, clocks the flops
    set flop_clock $clk_net
    foreach inst $cells {
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL"} {
        set flop_clock [odb::dbNet_create $block [$inst getName]_gclk]
        $gated connect $flop_clock
      }
    }

    # inputs on the tie cells, clocks and scan enable on their nets
    set loads {low 0 high 0}
    foreach inst $cells {
      set is_gate [expr {[$inst findITerm GCLK] ne "NULL"}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set use [spare_pin_use $mterm]
        switch -- $use {
          clock { $iterm connect [expr {$is_gate ? $clk_net : $flop_clock}] }
          scan_enable { $iterm connect $scan_enable }
          default {
            set index [expr {[dict get $loads $use] / $spare_tie_fanout}]
            $iterm connect [lindex [dict get $tie_nets $use] $index]
            dict incr loads $use
          }
        }
      }
      if {[[$inst getMaster] isSequential] == 0 && !$is_gate} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    foreach tie $ties {
      set_dont_touch [get_cells [$tie getName]]
    }
    foreach net [concat {*}[dict values $tie_nets]] {
      set_dont_touch [get_nets [$net getName]]
    }
    incr spare_clusters
    incr spare_count [expr {[llength $cells] + [llength $ties]}]
  }
}
puts "spares: $spare_clusters clusters of [llength $spare_list] cells and [tcl::mathop::+ {*}[dict values $tie_counts]] tie cells, $cluster_width um wide"
