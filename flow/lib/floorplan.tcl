source flow/lib/common.tcl

# NETLIST
define_corners slow
read_libraries slow
read_physical
read_verilog $out/1_synth.v
link_design $top
read_sdc constraints/$block.func.sdc
apply_dont_use

# ABC leaves buffers that placement repair chooses better.
remove_buffers

# SCAN FLOPS
# The kit's scan flops replace the plain ones before the grid is built, since scan_replace fails afterwards.
scan_replace

# OUTLINE, MACROS AND PINS
source flow/$block/floorplan.tcl

# POWER GRID
source flow/$block/pdn.tcl

write_db $out/2_floorplan.odb
