# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# METAL5 STRAPS
# A pair every eight rows, each strap centred between two rails.
set row_height 3.78
set metal5_width 2.0
set metal5_pitch [expr {8 * $row_height}]
set metal5_spacing [expr {$row_height - $metal5_width}]
set metal5_offset [expr {2.5 * $row_height}]

# CORE GRID
# The bank's supply pins are its TopMetal1 straps, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
# Metal5 runs along the rails, so the rails take their vias from the upright TopMetal1 straps. Each Metal5
# strap lies between two rails, since a rail under a strap of either net would get no via stack at all.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The kit's SRAMs have their supplies on upright Metal4 pins, which the Metal5 straps cross.
define_pdn_grid -name sram -macro -cells $kit_srams -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
