# Common to the layout stages: kit views, parasitics and stage databases

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}

# a layout tool's own options, from its hook file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
} else {
  proc tool_options {command} {
    return {}
  }
  proc net_layers {nets range} {
    error "no way to hold nets to layers $range without the layout tool's hooks"
  }
}

proc read_kit {} {
  global tech_lef cell_lef macro_lefs slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_constraints {files} {
  foreach sdc $files {
    read_sdc $sdc
  }
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Every stage leaves an odb for the next stage and a DEF for the other tools.
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
  write_verilog $results/$name.v
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# the net on a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
