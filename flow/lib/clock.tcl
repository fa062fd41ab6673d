proc is_register_clock {iterm} {
  global register_clock_pins
  set mterm [$iterm getMTerm]
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![dict exists $register_clock_pins $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set register_clock_pins $key [expr {$lib_pin ne "" && [get_property $lib_pin is_register_clock]}]
  }
  return [dict get $register_clock_pins $key]
}
set register_clock_pins {}

proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $::kit_sram_clock_pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# The macros leave the clock net before the tree is built, so that the tree builder does not put them on a
# macro tree of their own, which it delays to match the registers' tree.
proc detach_macro_clocks {} {
  set detached {}
  foreach iterm [macro_clock_pins] {
    lappend detached [list [[$iterm getInst] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A leaf buffer drives register clock pins, and its tree reaches the clock port through buffers alone.
proc ungated_leaf_buffers {port_net} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set drives_registers 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers} continue
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $net ne $port_net} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq $port_net} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Each macro's clock pin gets a buffer of its own beside it, fed from the tree above the nearest ungated leaf
# buffer. Fed from one level up, the macro is clocked with the registers around it; from higher up, earlier.
proc attach_macro_clocks {detached buffer_master levels_up} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port_net [[$block findBTerm [lindex [lindex $detached 0] 1]] getNet]
  set leaves [ungated_leaf_buffers $port_net]
  if {![llength $leaves]} {
    error "no ungated leaf buffer to hang the macro clocks on"
  }
  set attached {}
  foreach item $detached {
    lassign $item inst_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $::kit_sram_clock_pin]
    lassign [center $iterm] x y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set feed [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $levels_up} {incr level} {
      set driver [driver_of $feed]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set name "clkbuf_macro_[llength $attached]"
    set buffer [odb::dbInst_create $block $master $name]
    set clock_net [odb::dbNet_create $block "${name}_net"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $clock_net
    $iterm connect $clock_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend attached "$inst_name fed from [$feed getName] by $name, [format %.0f [expr {$best / 1000.0}]] um from [$nearest getName]"
  }
  return $attached
}

# A trunk net is a clock net that reaches no register clock pin, which is also how the global router picks the
# nets that it keeps to the clock layers.
proc trunk_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend found [$net getName]
    }
  }
  return $found
}

# A clock net that the router takes well past the tree builder's estimate gets the next stronger buffer, since
# the clock slew limit holds at every sink and the tree is not rebuilt after routing.
proc slow_clock_drivers {limit} {
  set stronger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set drivers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects [sta_net $net]] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
    if {$slew <= $limit} continue
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [dict exists $stronger $master]} {
        lappend drivers [$iterm getInst] [dict get $stronger $master]
      }
    }
  }
  return $drivers
}
