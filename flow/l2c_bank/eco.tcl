source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/guides.tcl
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
remove_fillers
set signatures [net_signatures]
set masters [cell_masters]
set places [cell_places]
set trunks [trunk_rule_off]
global_route -start_incremental

# CLOCK DRIVERS
# The same bound as at the tree stage, which keeps the clock pins within 150 ps at the typical corner.
set drivers [slow_clock_drivers $clock_driver_slew]
foreach {inst master} $drivers {
  puts "ECO clock driver [$inst getName] [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# REPAIR
# New nets have only placement estimates here, so slew and setup keep a margin for their routes.
set eco_slew_margin 10
set eco_setup_margin 0.10
set eco_hold_margin 0.03
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
legalize_changed $masters

# INCREMENTAL ROUTE
puts "ECO changed nets: [destroy_changed_wires $signatures]"
global_route -end_incremental

# ANTENNAS
repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 30
global_connect
puts "ECO changed cells and nets near them: [destroy_neighbour_wires $places 4.0]"

# TRUNK RULE
foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}
set rerouted_trunks {}
foreach name [trunk_nets] {
  if {[[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
    lappend rerouted_trunks $name
  }
}
lassign [lift_trunk_guides $rerouted_trunks] lifted_nets lifted_guides kept_nets
puts "trunk guides lifted to the clock layers: $lifted_guides on $lifted_nets nets, $kept_nets nets kept"

# DETAILED ROUTE
set violations $out/reports/$to.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]
write_db $out/${to}_routed.odb

# ANTENNAS AFTER ROUTING
# The trunk rule comes off for each repair, whose incremental route crashed on a signal net beside a trunk
# that kept it (GRT-0183).
set antenna_nets [check_antennas]
for {set round 0} {$round < $route_antenna_rounds && $antenna_nets > 0} {incr round} {
  set kept_trunks [trunk_rule_off]
  repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 10
  foreach name $kept_trunks {
    assign_ndr -ndr clock_trunk -net $name
  }
  global_connect
  detailed_route -output_drc $violations -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas]
}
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
