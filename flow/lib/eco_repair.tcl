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
# The trunk rule stays on. The routed clock nets are held as fixed wires through the detailed route.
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
lassign [neighbour_nets $places 4.0] changed_cells near_nets
set near_signals [lmap net $near_nets {expr {[is_clock_net $net] ? [continue] : $net}}]
destroy_wires $near_signals
puts "ECO changed cells [llength $changed_cells], signal nets near them [llength $near_signals]"

# HAND-OVER
# The detailed route runs in a session of its own, read from the DEF (eco_route.tcl).
write_db $out/${to}_edit.odb
write_def $out/${to}_edit.def
write_net_guides $out/${to}_edit.guides
set core [[ord::get_db_block] getCoreArea]
set core_file [open $out/${to}_edit.core w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file
set cells_file [open $out/${to}_edit.cells w]
puts $cells_file [join [lmap inst $changed_cells {$inst getName}] \n]
close $cells_file
