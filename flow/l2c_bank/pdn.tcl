# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The bank's supply pins are its TopMetal1 straps, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The kit's SRAMs have their supplies on upright Metal4 pins, so Metal5 straps cross them.
# Metal5 straps over the cell rows leave rails without a via stack to TopMetal1 (PDN-0179), so they stay over the SRAMs.
define_pdn_grid -name sram -macro -cells $kit_srams -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
