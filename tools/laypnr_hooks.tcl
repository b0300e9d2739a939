# laypnr's own options on the flow's OpenROAD commands, sourced by
# flow/common.tcl when LAYOUT_HOOKS names this file

proc tool_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # Without a bound the tree builder spends skew on timing. Copies of
      # plain gates in the clock network are barred for the equivalence checks.
      set options [list -max_skew $::cts_max_skew -no_gate_clones]
      # a release may bound the slew at the registers' clock pins
      if {[info exists ::cts_sink_slew]} {
        lappend options -max_sink_slew $::cts_sink_slew
      }
      return $options
    }
  }
  return {}
}

# A net's own range of routing layers, kept by both routers
proc net_layers {nets range} {
  set_net_routing -layers $range [get_nets $nets]
}
