source flow/lib/common.tcl
source flow/lib/rebuffer.tcl
open_stage $out/4_cts.odb {slow fast} 1
set_routing_layers -signal $signal_layers -clock $trunk_layer_range

# TRUNK RULE OFF
# The trunks keep the clock layers but route here at the plain width, since with the rule the router needed
# over a hundred rounds of rerouting, detoured signal and leaf nets far beyond their placement estimates, and
# crashed on a trunk net in the incremental route (GRT-0183). The detailed route assigns the rule again.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# LAYER ADJUSTMENTS
# Metal2 holds the cells' pin access and Metal3 the short hops, so both keep more of their tracks free.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# DIODES AT PINS
source flow/lib/block_antennas.tcl

# REPAIR BEFORE ROUTING
# A block whose incremental routes are too slow for repair rounds is repaired once on placement parasitics.
if {$repair_before_route} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
  read_sdc constraints/$block.func.sdc
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization
  remove_rebuffer_chains
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_connect
}

# GLOBAL ROUTE
set congestion $out/reports/5_1_grt.congestion.rpt
file delete $congestion
# A block that allows congestion leaves the last overflow to the detailed router, whose tracks the layer
# adjustments above hold back from this router.
set route_options [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion -verbose {*}$route_options

# ANTENNAS
# A block repaired before routing is left to the antenna repair after its repair rounds, since the estimator
# refuses the incremental routes of this one on placement parasitics (EST-0104).
if {$antenna_iterations && !$repair_before_route} {
  repair_antennas $kit_antenna_cell -iterations $antenna_iterations -ratio_margin 30
  global_connect
}

# TIMING AT GLOBAL ROUTE
# Each repair changes wires that the next one times, so design and timing are repaired in rounds, each
# followed by legalization and an incremental route of the moved cells. The router writes its congestion
# report only when tiles overflow, so the last route's report replaces any older one.
proc reroute_repairs {} {
  global congestion route_options
  global_route -start_incremental
  detailed_placement
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion {*}$route_options
}

# Hold is timed with the clock nets' wire values, since with the signal values the estimated clock arrivals
# spread 0.26 ns wider than extracted and the repair added twice the hold cells. The data wires on Metal4 and
# Metal5 then time a little fast, which errs to more hold delay.
proc repair_round {} {
  global setup_margin hold_margin max_utilization hold_buffer_percent route_design_margin
  # The scan controls are constant in the functional constraints, and design repair would pass their trees
  # by, so their case analysis is dropped for it and the constraints are read again after.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
  read_sdc constraints/$::block.func.sdc
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization
  remove_rebuffer_chains
  reroute_repairs
  upper_layer_rc clock
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
  reroute_repairs
  upper_layer_rc signal
  estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
# A fresh global route after the repairs leaves the estimator inconsistent (EST-0104) for any further repair,
# so the bank stays on incremental routes to the end.
for {set round 0} {$round < $repair_rounds} {incr round} {
  repair_round
}

# The last round's hold cells and reroutes left a flop of the bank driving its detoured net at 1.33 ns, so slew
# and capacitance are repaired once more.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
read_sdc constraints/$block.func.sdc
reroute_repairs
estimate_parasitics -global_routing
global_connect

# ANTENNAS AFTER REPAIR
# The jumpers and diodes change repaired nets, which broke the slew limit on the top's long nets, so slew and
# capacitance are repaired once more. The antenna repair leaves nets that the estimator holds as changed, and
# the resizer refuses to start on them (EST-0104) until the placement estimate has run over every net.
if {$antenna_iterations} {
  repair_antennas $kit_antenna_cell -iterations $antenna_iterations -ratio_margin 30
  global_connect
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
  read_sdc constraints/$block.func.sdc
  reroute_repairs
  global_connect
  estimate_parasitics -global_routing
}

# REPORTS
proc congested_gcells {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}
report_stage 5_1_grt [list congested_gcells [congested_gcells $congestion]]
write_db $out/5_1_grt.odb
