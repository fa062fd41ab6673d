source flow/lib/common.tcl
source flow/lib/eco.tcl
set to $::env(ECO_TO)

set session_roles {slow typical fast}
set session_def $out/${to}_edit.def
set session_core $out/${to}_edit.core
set session_guides $out/${to}_edit.guides
source flow/lib/def_session.tcl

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
