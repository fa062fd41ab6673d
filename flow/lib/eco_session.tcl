source flow/lib/common.tcl
source flow/lib/eco.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

set roles {slow typical fast}
open_stage $out/$from.odb $roles 1
set_routing_layers -signal $signal_layers -clock $trunk_layer_range
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ECO START
# The trunk rule stays on. The routed clock nets are held as fixed wires through the detailed route.
remove_fillers
set signatures [net_signatures]
set masters [cell_masters]
set places [cell_places]
global_route -start_incremental

# PARASITICS
# Each round starts from the sign-off extraction of the database before it, one SPEF a corner, so that the
# repair sees the via resistance and the capacitance spread that sign-off times. The placement estimate goes
# first, so that the repair estimates each net that it adds or changes before it sizes the cells on it, while
# the nets it leaves keep their extraction. Estimated before the incremental route starts, the repair stops
# with EST-0104.
estimate_parasitics -placement
foreach role $roles {
  read_spef -corner $role $::env(ECO_PARASITICS)/$kit_corner($role).spef
}
report_stage ${to}_before
