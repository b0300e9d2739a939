# One power pass over a signed-off layout, for scripts/power_breakdown.py.
# Reads the inputs of the sign-off power check from the environment: LIBS
# (Liberty files), ODB, SPEF (or 'estimate', with LEFS, DEF and RC, the
# kit's layer resistance and capacitance, for a trial before routing), SDC, ACTIVITY (the sign-off's activity script),
# OUT (the report file), and HOLD, which names the pins held still before
# the pass:
#   none       the activity as simulated; the report adds the clock nets
#   registers  every register pin but the clock and the reset
#   reads      each SRAM's A_WEN (only its reads are left)
#   writes     each SRAM's A_REN (only its writes are left)
#   idle       both
# The report has a section of the held pins' count, one of every instance's
# power, and with HOLD none one of the clock nets and one of each cell's
# fanout.

foreach name {LIBS SPEF SDC ACTIVITY OUT HOLD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power breakdown: $name is not set"
  }
}
set hold $::env(HOLD)
if {$hold ni {none registers reads writes idle}} {
  error "power breakdown: HOLD must be none, registers, reads, writes or idle, not '$hold'"
}
foreach lib $::env(LIBS) { read_liberty $lib }
if {$::env(SPEF) eq "estimate"} {
  # a trial before routing: its DEF, with wires estimated from placement
  foreach name {LEFS DEF RC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "power breakdown: $name is not set for an estimate"
    }
  }
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
  # before the units and constraints, which otherwise leave the estimate
  # without wire capacitance
  source $::env(RC)
  estimate_parasitics -placement
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(SDC)
} else {
  if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    error "power breakdown: ODB is not set"
  }
  read_db $::env(ODB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $::env(SDC)
}
namespace eval ::so {}
source $::env(ACTIVITY)

set out [open $::env(OUT) w]
puts $out "hold $hold"

set instances [sta::network_leaf_instances]
set held 0
foreach inst $instances {
  set cell [get_property $inst ref_name]
  if {$hold eq "registers" && [regexp {dfrbp|dllrq} $cell]} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      if {[get_property $pin lib_pin_name] in {CLK GATE GATE_N RESET_B}} continue
      # the duty as simulated; reading the pin's activity here would
      # propagate the whole design again after each change
      set key [string map {\\ {} / .} [get_full_name $pin]]
      set duty [expr {[info exists ::so::activity($key)] ? [lindex $::so::activity($key) 1] : 0}]
      sta::set_power_pin_activity $pin 0 $duty
      incr held
    }
  } elseif {$hold in {reads writes idle} && [string match RM_* $cell]} {
    set quiet [dict get {reads {A_WEN} writes {A_REN} idle {A_WEN A_REN}} $hold]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in $quiet} {
        sta::set_power_pin_activity $pin 0 0
        incr held
      }
    }
  }
}
puts $out "section held"
puts $out $held
puts $out "end held"

puts $out "section instances"
foreach inst $instances {
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                     {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
}
puts $out "end instances"

if {$hold eq "none"} {
  # From each clock port through buffers, inverters and clock gates down to
  # the clock pins of registers and SRAMs: each net with its driver, its
  # depth, and its loads as cell/pin.
  set block [ord::get_db_block]
  puts $out "section clock_nets"
  set seen [dict create]
  set queue {}
  foreach port {clk apb_pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "power breakdown: no port $port" }
    lappend queue [list [$bterm getNet] $port port 0]
  }
  for {set k 0} {$k < [llength $queue]} {incr k} {
    lassign [lindex $queue $k] net driver cell level
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {$pin ne "A_CLK"} continue
      } elseif {[regexp {dfrbp|dllrq} $master_name]} {
        if {$pin ni {CLK GATE GATE_N}} continue
      } elseif {[regexp {lgcp} $master_name]} {
        if {$pin ne "CLK"} continue
        set onet [[$inst findITerm GCLK] getNet]
        if {$onet ne "NULL"} { lappend queue [list $onet [$inst getName] $master_name [expr {$level + 1}]] }
      } elseif {[regexp {_(buf|inv)_} $master_name]} {
        foreach oterm [$inst getITerms] {
          if {[$oterm isOutputSignal] && [$oterm getNet] ne "NULL"} {
            lappend queue [list [$oterm getNet] [$inst getName] $master_name [expr {$level + 1}]]
          }
        }
      } else {
        continue
      }
      lappend loads "$master_name/$pin"
    }
    sta::redirect_string_begin
    set failed [catch {report_net -digits 6 $name} message]
    set text [sta::redirect_string_end]
    if {$failed || ![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_pf]
        || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_pf]} {
      error "power breakdown: no capacitance for clock net $name"
    }
    # the upper end of a range
    regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pin_pf
    regexp {Wire capacitance: [0-9.]+-([0-9.]+)} $text -> wire_pf
    puts $out [join [list $name $driver $cell $level [join $loads ,] $pin_pf $wire_pf] "\t"]
  }
  puts $out "end clock_nets"

  # Each cell that is neither a register nor an SRAM, with the cells and
  # ports that its outputs drive, so that logic can be given the unit of the
  # registers it feeds
  puts $out "section fanout"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {dfrbp|dllrq|fill|decap|antenna|tapcell} [$master getName]]} continue
    set loads {}
    foreach oterm [$inst getITerms] {
      if {![$oterm isOutputSignal] || [$oterm getNet] eq "NULL"} continue
      set net [$oterm getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
      }
      foreach bterm [$net getBTerms] { lappend loads "port:[$bterm getName]" }
    }
    puts $out "[$inst getName]\t[join $loads ,]"
  }
  puts $out "end fanout"
}
puts $out "end report"
close $out
