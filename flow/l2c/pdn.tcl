# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run over the whole die and end on its edges, where the supply is fed.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# Each bank brings its supplies up on TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name banks -macro -cells l2c_bank -grid_over_boundary
add_pdn_stripe -grid banks -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0 -spacing 6.0
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The mode table's supplies are upright Metal4 pins, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells $kit_srams -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0 -spacing 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
pdngen
