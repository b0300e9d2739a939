# Release 4.0 power grid: release 2.0's (Metal1 rails, Metal5 horizontal
# straps, TopMetal1 vertical straps as the block's supply pins; TopMetal2 is
# left to the chip), with a grid of its own for the turned FIFO macro.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# SRAM supplies: the array supply joins VDD
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails run parallel to Metal5 and take via stacks straight to
# TopMetal1 where they cross its straps. A Metal5 strap lying over a rail blocks
# that rail's stacks, and pdngen then stops on the unconnected rail
# (PDN-0179), so the straps are centred midway between two rails: the offset
# counts to the strap's centreline, and the pitch is a whole number of rows.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {2.5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Each bank SRAM has its supply pins upright on Metal4 over its whole area.
# Metal5 straps cross them, and the core's TopMetal1 straps pass over the
# strips.
set bank_cells [lsearch -all -inline -not $sram_cells RM_IHPSG13_1P_1024x64_c2_bm_bist]
define_pdn_grid -name sram -macro -cells $bank_cells -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The FIFO macro stands turned by 90 degrees, so its Metal4 supply pins run
# east-west beside the Metal5 straps' direction. The core's TopMetal1 straps
# cross them, and via stacks join the two where they cross.
define_pdn_grid -name fifo -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -halo {1.0 1.0 1.0 1.0} \
  -grid_over_boundary
add_pdn_connect -grid fifo -layers {Metal4 TopMetal1}

pdngen
