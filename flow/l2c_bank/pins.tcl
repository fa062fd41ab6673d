# PINS
# Every signal pin is on the south edge, which faces the spine, and the clock pin is at its middle.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die_width [expr {double([[$db_block getDieArea] xMax]) / $dbu}]
set clock_x [expr {round($die_width / 2 / 0.48) * 0.48}]
# The location is the pin's centre, so the pin stands half its length inside the edge.
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list $clock_x 1.0] -pin_size {0.40 2.0}
foreach bpin [[$db_block findBTerm clk_core] getBPins] {
  $bpin setPlacementStatus FIRM
}
set signal_pins {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk_core"} {
    lappend signal_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:*
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
