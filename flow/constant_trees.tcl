# Constant nets. Timing-driven placement grows buffer and inverter trees
# behind tie cells. The flow times no constant net, so repair never sizes
# them, yet sign-off checks their slew. Each tree is taken out, every load
# goes back to a tie cell of its value, and repair_design then splits the
# ties by fanout and distance.

set tie_cells {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
set tie_of_value {1 sg13g2_tiehi 0 sg13g2_tielo}

proc tree_cell {inst} {
  if {[string match spare_* [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_buf_\d+$} $master]} {
    return buf
  }
  if {[regexp {^sg13g2_inv_\d+$} $master]} {
    return inv
  }
  return ""
}

set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $tie_cells $master] && ![string match spare_* [$inst getName]]} {
    lappend ties $inst
  }
}

set removed 0
set moved 0
foreach tie $ties {
  set master [[$tie getMaster] getName]
  lassign [dict get $tie_cells $master] pin value
  set root [[$tie findITerm $pin] getNet]
  if {$root eq "NULL"} continue

  # walk the tree: loads by value, tree cells to remove
  set loads {0 {} 1 {}}
  set tree {}
  set queue [list [list $root $value]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [tree_cell $inst]
      if {$kind eq ""} {
        dict lappend loads $level $iterm
        continue
      }
      set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
      set next [$output getNet]
      lappend tree $inst
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$kind eq "inv" ? 1 - $level : $level}]]
      }
    }
  }
  if {![llength $tree]} continue

  # loads of the tie's own value back on the tie, the others on a new tie
  # of the other value beside it
  foreach inst $tree {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      $iterm disconnect
      if {$net ne $root && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach iterm [dict get $loads $value] {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
      incr moved
    }
  }
  set other [dict get $loads [expr {1 - $value}]]
  if {[llength $other]} {
    set name [$tie getName]_other
    set opposite [odb::dbInst_create $block [$db findMaster [dict get $tie_of_value [expr {1 - $value}]]] $name]
    $opposite setLocation {*}[$tie getLocation]
    $opposite setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$opposite findITerm [expr {$value ? "L_LO" : "L_HI"}]] connect $net
    foreach iterm $other {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
}
global_connect
puts "constant trees: $removed buffers and inverters removed, $moved loads back on tie cells"
