source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/guides.tcl
open_stage $out/5_1_grt.odb {slow fast} 1
set_routing_layers -signal $signal_layers -clock $trunk_layer_range

# TRUNK RULE
# The global router drops the rule from trunk nets that cross crowded tiles, so it is assigned again for the
# detailed router, which keeps to it.
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net $net
}
lassign [lift_trunk_guides $trunks] lifted_nets lifted_guides kept_nets
puts "trunk guides lifted to the clock layers: $lifted_guides on $lifted_nets nets, $kept_nets nets kept"

# DETAILED ROUTE
set violations $out/reports/5_route.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# ANTENNAS AFTER ROUTING
# The repair at global route sees no detailed wires, so the nets that still break the rule get diodes and
# are routed again, a few rounds at most.
set antenna_nets [check_antennas]
if {[info exists route_antenna_rounds]} {
  for {set round 0} {$round < $route_antenna_rounds && $antenna_nets > 0} {incr round} {
    repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 10
    global_connect
    detailed_route -output_drc $violations -verbose 1
    set router_violations [drt::detailed_route_num_drvs]
    set antenna_nets [check_antennas]
  }
}
check_antennas -report_file $out/reports/5_route.antenna.rpt

write_db $out/5_route.odb

# REPORTS
# The database is written first, since extraction drops the router's patches.
extract_stage 5_route
report_stage 5_route [list router_violations $router_violations antenna_nets $antenna_nets]
