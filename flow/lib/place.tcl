source flow/lib/common.tcl
source flow/lib/scan.tcl
open_stage $out/2_floorplan.odb slow
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# PINS
source flow/$block/pins.tcl

# SCAN CHAINS
scan_stitch $scan_chains $out/reports/scan_chains.txt

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
report_stage 3_place_repair_design

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

# New buffers join the supplies.
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 3_place
write_db $out/3_place.odb
