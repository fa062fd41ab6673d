source flow/lib/common.tcl
source flow/lib/eco.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# Each round starts from the sign-off extraction of the database before it, one SPEF a corner, so that the
# repair sees the via resistance and the capacitance spread that sign-off times.
set roles {slow typical fast}
open_stage $out/$from.odb $roles 1
foreach role $roles {
  read_spef -corner $role $::env(ECO_PARASITICS)/$kit_corner($role).spef
}
set_routing_layers -signal $signal_layers -clock $trunk_layer_range
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
report_stage ${to}_before

# ECO START
# The trunk rule stays on and no clock net's wires are destroyed. The detailed router still leaves clock nets
# open and short of minimum area where it repairs around the changed cells (run 28), so this database is not
# the signed one.
remove_fillers
set signatures [net_signatures]
set masters [cell_masters]
set places [cell_places]
global_route -start_incremental

# REPAIR
# Slew and capacitance first. Setup and hold are repaired only where sign-off's extraction shows a miss.
set eco_slew_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.02
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -max_utilization $max_utilization
}
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
}

# LEGALIZATION
legalize_changed $masters

# INCREMENTAL ROUTE
puts "ECO changed nets: [destroy_changed_wires $signatures]"
global_route -end_incremental
puts "ECO changed cells and signal nets near them: [destroy_neighbour_wires $places 4.0]"

# DETAILED ROUTE
set violations $out/reports/$to.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]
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
