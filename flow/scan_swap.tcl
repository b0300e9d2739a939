# Scan flops: each flop takes its scan twin, with SCE on scan_en. The chains
# (SCD) are stitched after the first global placement.

set scan_enable [port_net $block scan_en]
set swapped 0
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    # The twin has two more pins, which swapMaster refuses, so the
    # instance is built anew under its own name with the same nets.
    set twin [$db findMaster [dict get $scan_twins $name]]
    set flop_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $flop_name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock]} {
    lappend unmatched "[$inst getName] ([$master getName])"
  }
}

# Latches and clock gates are no scan flops; any other sequential cell has no twin.
set unexpected [lsearch -all -inline -not -regexp $unmatched {\((sg13g2_slgcp_1|sg13g2_tie(hi|lo))\)$}]
if {[llength $unexpected]} {
  error "scan: sequential cells without a scan twin: [lrange $unexpected 0 9]"
}
puts "scan: $swapped flops swapped for their scan twins"
