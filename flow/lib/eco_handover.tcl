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
