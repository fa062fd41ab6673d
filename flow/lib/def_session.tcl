# DESIGN FROM THE DEF
set ::clock_tree_built 1
define_corners {*}$session_roles
read_libraries $session_roles
read_physical
read_def $session_def
# A design read from the DEF takes its core from the rows, which the macros cut short.
set core_file [open $session_core]
[ord::get_db_block] setCoreArea [odb::new_Rect {*}[read $core_file]]
close $core_file
read_sdc constraints/$block.func.sdc
source flow/lib/parasitics.tcl
apply_dont_use

# SUPPLY CONNECTIONS
# The DEF carries no global connection rules, so the grid's are given again for the cells that the round adds.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
puts "guides read: [read_net_guides $session_guides]"
set_routing_layers -signal $signal_layers -clock $trunk_layer_range
