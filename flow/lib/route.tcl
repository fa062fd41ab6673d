source flow/lib/common.tcl
source flow/lib/eco.tcl
set session_roles {slow fast}
set session_def $out/5_0_trunks.def
set session_core $out/5_0_trunks.core
set session_guides $out/5_0_trunks.guides
source flow/lib/def_session.tcl

# TRUNKS HELD
# The trunks routed alone (route_trunks.tcl) are held as fixed wires, widened by their rule's spacing, while
# every other net routes around them.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
    lappend trunks $net
  }
}
puts "held trunk nets: [llength $trunks], [hold_wires $trunks [def_patches $session_def]] shapes"

# DETAILED ROUTE
set violations $out/reports/5_route.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# ANTENNAS AFTER ROUTING
# The repair at global route sees no detailed wires, so the nets that still break the rule get diodes and
# are routed again, a few rounds at most. The trunks stay held, so that the rounds neither check nor reroute
# them.
set antenna_nets [check_antennas]
for {set round 0} {$round < $route_antenna_rounds && $antenna_nets > 0} {incr round} {
  repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $violations -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas]
}
release_wires $trunks
set antenna_nets [check_antennas]
check_antennas -report_file $out/reports/5_route.antenna.rpt

write_db $out/5_route.odb

# REPORTS
# The database is written first, since extraction drops the router's patches.
extract_stage 5_route
report_stage 5_route [list router_violations $router_violations antenna_nets $antenna_nets]
