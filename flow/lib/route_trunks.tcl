source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/guides.tcl
source flow/lib/eco.tcl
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
write_net_guides $out/5_0_trunks.guides
set core [[ord::get_db_block] getCoreArea]
set core_file [open $out/5_0_trunks.core w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file

# TRUNKS ALONE
# The detailed router has one layer range for all nets and runs crowded trunks off their guides onto Metal2
# and Metal3 (runs/trunk_first_route.rst). The trunks are therefore routed first, with every other net made
# special and stripped of its guides, so that the router sees only their pins.
set others {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [lsearch -exact $trunks [$net getName]] >= 0} continue
  $net clearGuides
  $net setSpecial
  lappend others $net
}
puts "trunk nets routed alone: [llength $trunks], other nets set aside: [llength $others]"

# The router takes its layer range from here, so the trunks reach their pins by via stacks over the pins and
# leave no Metal2 or Metal3 wire that would block a neighbour's pin access later.
set_routing_layers -signal $trunk_layer_range -clock $trunk_layer_range
set violations $out/reports/5_0_trunks.drc.rpt
detailed_route -output_drc $violations -verbose 1
set router_violations [drt::detailed_route_num_drvs]

# ANTENNAS ON THE TRUNKS
# The trunks stay held from here on, so their diodes are placed and routed now.
set antenna_nets [check_antennas]
for {set round 0} {$round < $route_antenna_rounds && $antenna_nets > 0} {incr round} {
  repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $violations -verbose 1
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas]
}
puts "trunk route: router violations $router_violations, antenna nets $antenna_nets"

# HAND-OVER
# The other nets route in a session read from the DEF, with the trunks held (route.tcl).
foreach net $others {
  $net clearSpecial
}
write_db $out/5_0_trunks.odb
write_def $out/5_0_trunks.def
