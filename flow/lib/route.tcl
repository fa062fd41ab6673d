source flow/lib/common.tcl
source flow/lib/clock.tcl
open_stage $out/5_1_grt.odb {slow fast} 1
set_routing_layers -signal $signal_layers -clock $trunk_layer_range

# TRUNK RULE
# The global router drops the rule from trunk nets that cross crowded tiles, so it is assigned again for the
# detailed router, which keeps to it.
foreach net [trunk_nets] {
  assign_ndr -ndr clock_trunk -net $net
}

# DETAILED ROUTE
set violations $out/reports/5_route.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]
check_antennas -report_file $out/reports/5_route.antenna.rpt

write_db $out/5_route.odb

# REPORTS
# The database is written first, since extraction drops the router's patches.
extract_stage 5_route
report_stage 5_route [list router_violations $router_violations]
