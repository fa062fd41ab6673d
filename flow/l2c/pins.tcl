# PINS
# Cores 0 and 1 enter on the west edge and cores 2 and 3 on the east, within the spine. The memory and
# register ports, clocks, resets and scan leave through the south edge within the stem, with the clocks at
# its middle.
set db_block [ord::get_db_block]
set dbu [$db_block getDbUnitsPerMicron]
set die_width [expr {double([[$db_block getDieArea] xMax]) / $dbu}]
proc bank_box {index} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "l2c_bank"} {
      lappend banks [$inst getName]
    }
  }
  return [[[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] $index]] getBBox]
}
set bank_box [bank_box 2]
set spine_low [expr {double([$bank_box yMax]) / $dbu + 10}]
set spine_high [expr {double([[bank_box 0] yMin]) / $dbu - 10}]
set stem_low [expr {double([$bank_box xMax]) / $dbu + 10}]
set stem_high [expr {double([[bank_box 3] xMin]) / $dbu - 10}]
set centre_x [expr {round($die_width / 2 / 0.48) * 0.48}]

# The location is the pin's centre, so the pin stands half its length inside the edge.
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list [expr {$centre_x - 9.6}] 1.0] -pin_size {0.40 2.0}
place_pin -pin_name clk_reg -layer $clock_pin_layer -location [list [expr {$centre_x + 9.6}] 1.0] -pin_size {0.40 2.0}
foreach clock {clk_core clk_reg} {
  foreach bpin [[$db_block findBTerm $clock] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

proc pins_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

set_io_pin_constraint -pin_names [pins_matching {core0_* core1_*}] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [pins_matching {core2_* core3_*}] -region right:$spine_low-$spine_high
set_io_pin_constraint -pin_names [pins_matching {mem_* reg_* rst_* scan_*}] -region bottom:$stem_low-$stem_high
place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers -min_distance 2 -min_distance_in_tracks -exclude top:*
