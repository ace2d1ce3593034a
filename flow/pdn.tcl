# Supplies: the standard cells' VDD and VSS, and the SRAMs' VDD!, VDDARRAY!
# (both on VDD) and VSS!
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under the rows, Metal5 straps across and TopMetal1
# straps up, which are the block's supply pins. TopMetal2 is the chip's. The
# Metal5 straps lie mid-row, clear of the rails, because a strap over a rail
# of the other net would block that rail's vias up to TopMetal1. The rails
# between two macro columns are only the gap less two halos long (160 um), so
# the TopMetal1 pitch of 50.4 um must put a strap of each net over every one.
set rail_length [expr {$::env(FRF_MACRO_GAP) - 2 * $::env(FRF_MACRO_HALO)}]
if {50.4 + 2.2 > $rail_length} {
  utl::error FLW 732 "Rails of $rail_length um between macro columns may miss a TopMetal1 strap"
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the macro's upright Metal4 supply pins. At a
# 20 um pitch a VDD strap also crosses the short VDD! pins along the pin edge.
define_pdn_grid -name sram -macro -cells $::env(FRF_MACRO) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
