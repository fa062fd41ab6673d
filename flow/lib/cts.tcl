source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/leaves.tcl
open_stage $out/3_place.odb {slow fast}
set_routing_layers -signal $signal_layers -clock $trunk_layer_range
set detached [detach_macro_clocks]

# CLOCK TREE
# The kit's fanout limit of 8 holds on the clock too, so leaf clusters take at most 8 sinks.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -apply_ndr none

# LEAF GROUPS
if {[info exists cts_leaf_rounds]} {
  lassign [regroup_leaf_sinks $cts_cluster_size $cts_leaf_rounds] moved removed
  puts "leaf flops moved: $moved, empty leaves removed: $removed"
  estimate_parasitics -placement
  repair_clock_nets
}

# MACRO CLOCKS
set attached [attach_macro_clocks $detached $macro_clock_buffer $macro_clock_levels]
set attached_file [open $out/reports/macro_clocks.txt w]
puts $attached_file [join $attached \n]
close $attached_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
global_connect
report_stage 4_cts_tree

# CLOCK DRIVERS
# A trial global route finds the clock nets that the router takes far from the tree builder's estimate. The
# swap is made on placement parasitics, since the estimator refuses cells changed outside the resizer while it
# holds routed ones (EST-0104).
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
# The clock pins must stay within 150 ps at the typical corner, which a slew set mostly by the wire meets only
# below about 0.20 ns at the slow corner.
set slow_drivers [slow_clock_drivers 0.20]
puts "clock drivers upsized: [expr {[llength $slow_drivers] / 2}]"
estimate_parasitics -placement
foreach {inst master} $slow_drivers {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement

# TRUNK RULE
source $kit_trunk_rule
set trunk_nets [trunk_nets]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set trunk_file [open $out/reports/trunk_nets.txt w]
puts $trunk_file [join [lsort $trunk_nets] \n]
close $trunk_file

# PORT BUDGETS
# The constraints are read again with the tree built, so that the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$block.func.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both, with a small margin for the routed parasitics.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 4_cts [list trunk_nets [llength $trunk_nets]]
write_db $out/4_cts.odb
