source flow/lib/common.tcl
open_stage $out/4_cts.odb {slow fast} 1
set_routing_layers -signal $signal_layers -clock $trunk_layer_range

# LAYER ADJUSTMENTS
# Metal2 holds the cells' pin access and Metal3 the short hops, so both keep more of their tracks free.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# PROTECTION OF BLOCK PINS
if {[info exists antenna_block_inputs] && $antenna_block_inputs} {
  source flow/lib/block_antennas.tcl
}

# GLOBAL ROUTE
set congestion $out/reports/5_1_grt.congestion.rpt
file delete $congestion
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose

# ANTENNAS
repair_antennas $kit_antenna_cell -iterations 5 -ratio_margin 30
global_connect

# TIMING AT GLOBAL ROUTE
# Each repair changes wires that the next one times, so design and timing repair run twice, each followed by
# legalization and an incremental route of the moved cells.
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
foreach pass {1 2} {
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion
  estimate_parasitics -global_routing
}
global_connect

# FINAL GLOBAL ROUTE
# Incremental routes may leave crowded tiles and long detours, so the repaired netlist is routed afresh.
global_route -congestion_iterations 100 -congestion_report_file $congestion -verbose
repair_antennas $kit_antenna_cell -iterations 5 -ratio_margin 30
global_connect
estimate_parasitics -global_routing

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
