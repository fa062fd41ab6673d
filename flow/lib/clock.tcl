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

# A hardened block's clock pin leaves the net before the tree is built as well, since the tree builder would
# put it on the macro tree and delay it by the block's whole latency.
proc detach_block_clocks {pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [lsearch -exact $::hard_blocks [[$inst getMaster] getName]] < 0} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend detached [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# Each block's clock pin is fed from the clock port by a chain of buffers, one every step along the path up
# from the port and then across to the pin, and the last beside the pin. The tree's root already carries the
# delay buffers that balance its gated branches, so a feed from below them brings the block's flops, with the
# block's own latency, near the registers' mean arrival.
proc attach_block_clocks {detached pin_name buffer_master step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set attached {}
  foreach item $detached {
    lassign $item inst_name net_name
    set bterm [$block findBTerm $net_name]
    set port_box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y0 [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [center $iterm] x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set count [expr {max(1, int(ceil(double($length) / ($step * $dbu))))}]
    set feed [$bterm getNet]
    set index [llength $attached]
    for {set stage 1} {$stage <= $count} {incr stage} {
      set along [expr {$stage == $count ? $length : $stage * $step * $dbu}]
      if {$along <= $rise} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
      } else {
        set x [expr {$x0 + ($x1 > $x0 ? $along - $rise : $rise - $along)}]
        set y $y1
      }
      set name "clkbuf_block_${index}_$stage"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $iterm connect $feed
    lappend attached [list $inst_name $count [format %.0f [expr {double($length) / $dbu}]]]
  }
  return $attached
}

# The banks' flops arrive at the clock pin's arrival plus the view's latency, against the registers' mean.
proc block_clock_report {attached pin_name latency clock} {
  set target [mean_register_arrival $clock]
  set lines {}
  foreach item $attached {
    lassign $item inst_name count length
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    lappend lines [format "%s fed from the clock port by %d buffers over %s um, pin arrival %.3f ns, flops %.3f ns, registers' mean %.3f ns" \
      $inst_name $count $length $arrival [expr {$arrival + $latency}] $target]
  }
  return $lines
}

# The mean of a view's shortest and longest clock tree path, rising.
proc view_clock_latency {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> shortest]} {
    error "no scalar min_clock_tree_path rise in $view"
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> longest]} {
    error "no scalar max_clock_tree_path rise in $view"
  }
  return [expr {($shortest + $longest) / 2.0}]
}

# A clock driver over the fanout limit hands its loads to new buffers of its own kind, up to the limit each,
# grouped along x. The tree builder gives the root of a small compact tree, such as the register port's, one
# load for each cluster. Every load of the driver passes one more buffer, so the tree stays balanced.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend loads [list [lindex [center $iterm] 0] $iterm]
      }
    }
    if {[llength $loads] <= $limit} continue
    set loads [lsort -integer -index 0 $loads]
    set group_size [expr {int(ceil(double([llength $loads]) / ceil(double([llength $loads]) / $limit)))}]
    set master [[$driver getInst] getMaster]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set name "[[$driver getInst] getName]_split_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set sum_x 0
      set sum_y 0
      set group [lrange $loads $first [expr {$first + $group_size - 1}]]
      foreach load $group {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $group_net
        lassign [center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}
