# Pictures of a stage's database, run in the GUI without a display.
source flow/lib/common.tcl
set stage $::env(STAGE)
read_physical
read_db $out/$stage.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution [expr {max(1.0, [lindex $area 2] / 2000.0)}]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $out/reports/$stage.layout.png

# CONGESTION
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution $resolution $out/reports/$stage.congestion.png
gui::set_display_controls "Heat Maps/Routing Congestion" visible false

# CLOCK NETS
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
save_image -area $area -resolution $resolution $out/reports/$stage.clock.png
