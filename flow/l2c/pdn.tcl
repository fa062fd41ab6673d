# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# METAL5 STRAPS
# A pair every eight rows, each strap centred between two rails, as in the bank.
set row_height 3.78
set metal5_width 2.0
set metal5_pitch [expr {8 * $row_height}]
set metal5_spacing [expr {$row_height - $metal5_width}]
set metal5_offset [expr {2.5 * $row_height}]

# CORE GRID
# Metal5 and TopMetal1 stop at the banks' obstructions, so they cover the spine and the stem. TopMetal2 runs
# over the whole die and ends on its edges, where the supply is fed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

# A TopMetal1 pair stands on the die's centre line, since the rows in the plain channel between the northern
# banks have no other strap to reach (PDN-0179 once the banks grew by 45 um).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_centre [expr {double([[[ord::get_db_block] getDieArea] xMax]) / $dbu / 2}]
set core_west [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
set topmetal1_offset [format %.2f [expr {fmod($die_centre - $core_west - 6.0, 75.6)}]]
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset $topmetal1_offset -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# Each bank brings its supplies up on TopMetal1 straps, which the core grid's TopMetal2 straps cross.
define_pdn_grid -name banks -macro -cells l2c_bank -grid_over_boundary
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The mode table's supplies are upright Metal4 pins, which the Metal5 straps cross.
define_pdn_grid -name sram -macro -cells $kit_srams -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset -spacing $metal5_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
