source flow/lib/common.tcl
source flow/lib/eco.tcl
set to $::env(ECO_TO)

# DESIGN FROM THE DEF
set roles {slow typical fast}
set ::clock_tree_built 1
define_corners {*}$roles
read_libraries $roles
read_physical
read_def $out/${to}_edit.def
# A design read from the DEF takes its core from the rows, which the macros cut short.
set core_file [open $out/${to}_edit.core]
[ord::get_db_block] setCoreArea [odb::new_Rect {*}[read $core_file]]
close $core_file
read_sdc constraints/$block.func.sdc
source flow/lib/parasitics.tcl
apply_dont_use

# SUPPLY CONNECTIONS
# The DEF carries no global connection rules, so the grid's are given again for the cells that the ECO adds.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
puts "ECO guides: [read_net_guides $out/${to}_edit.guides]"
set_routing_layers -signal $signal_layers -clock $trunk_layer_range

# DETAILED ROUTE
set cells_file [open $out/${to}_edit.cells]
set changed_cells [split [string trim [read $cells_file]] \n]
close $cells_file
lassign [clock_nets_clear_of [cell_boxes $changed_cells 0.5]] held free
set patches [def_patches $out/${to}_edit.def]
puts "ECO held clock nets: [llength $held], [hold_wires $held $patches] shapes; free over changed cells: [llength $free]"
set violations $out/reports/$to.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# ANTENNAS
# The clock nets stay held through the rounds, so that the antenna repair neither checks nor reroutes them.
set antenna_nets [check_antennas]
for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
  repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $violations -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas]
}
release_wires $held
set antenna_nets [check_antennas]
check_antennas -report_file $out/reports/$to.antenna.rpt

# FILL
filler_placement $kit_fill_cells
check_placement -verbose
global_connect

# VIEWS
write_db $out/$to.odb
write_def $out/$to.def
write_verilog -remove_cells $kit_fill_cells $out/$to.v

# REPORTS
extract_stage $to
report_stage $to [list router_violations $router_violations antenna_nets $antenna_nets]
