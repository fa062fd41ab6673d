source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
open_stage $out/6_final.odb {slow fast} 1
foreach scene [sta::scenes] {
  read_spef -corner $scene $out/6_final.spef
}
set_routing_layers -signal $signal_layers -clock $trunk_layer_range
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ECO START
remove_fillers
set signatures [net_signatures]
set masters [cell_masters]
set places [cell_places]
set trunks [trunk_rule_off]
global_route -start_incremental

# CLOCK DRIVERS
set clock_slew_target 0.40
set drivers [slow_clock_drivers $clock_slew_target]
foreach {inst master} $drivers {
  puts "ECO clock driver [$inst getName] [[$inst getMaster] getName] to $master"
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# REPAIR
set eco_hold_margin 0.03
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent

# LEGALIZATION
legalize_changed $masters

# INCREMENTAL ROUTE
puts "ECO changed nets: [destroy_changed_wires $signatures]"
global_route -end_incremental

# ANTENNAS
# The router reads the kept wires here, and takes one round only.
repair_antennas $kit_antenna_cell -iterations 1 -ratio_margin 30
global_connect
puts "ECO changed cells and nets near them: [destroy_neighbour_wires $places 4.0]"

# TRUNK RULE
foreach name $trunks {
  assign_ndr -ndr clock_trunk -net $name
}

# DETAILED ROUTE
detailed_route -output_drc $out/reports/7_eco.drc.rpt -verbose 1
set router_violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $out/reports/7_eco.antenna.rpt]

# FILL
filler_placement $kit_fill_cells
check_placement -verbose
global_connect

# VIEWS
write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog -remove_cells $kit_fill_cells $out/7_eco.v

# REPORTS
extract_stage 7_eco
report_stage 7_eco [list router_violations $router_violations antenna_nets $antenna_nets]
