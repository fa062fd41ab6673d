# Each net's pins with their cells, masters and places, to find the nets that an ECO touched.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $places
}

# Cells that kept their master are locked, so that the placer moves only new and resized cells.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_changed_wires {signatures} {
  set changed 0
  dict for {name items} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $items} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# The detailed router stops on a kept wire whose pin lost its access to a new or moved neighbour (DRT-1231), so
# the nets of every cell within the halo of a changed cell are routed again as well. Macros and blocks are left
# out, since their pins' access does not change and their nets are long.
proc neighbour_nets {places halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($halo * $dbu)}]
  set bin [expr {20 * $dbu}]
  set bins {}
  set changed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      lappend changed $inst
    }
  }
  set nets {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          if {[[$other getMaster] isBlock]} continue
          set near [$other getBBox]
          if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return [list $changed [dict values $nets]]
}

proc is_clock_net {net} {
  expr {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"}
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# HELD WIRES
# The detailed router rips and reroutes clock nets around an ECO's changes and leaves some open (runs of the
# bank ECO). Each held net gets a special copy of its routed shapes and is marked special for the detailed
# route, so that the router sees its wires as fixed and leaves the net alone.
# The router refuses guides on a special net (DRT-0218), so they are set aside until the net is released.
proc clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[is_clock_net $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# A leaf clock net whose Metal1 or Metal2 wires pass over a changed cell stays free, so that the router can
# clear the cell's pins. Trunk nets are always held, since the router leaves a net with the trunk rule open
# where it reroutes part of it.
proc clock_nets_clear_of {boxes} {
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set clear {}
  set free {}
  foreach net [clock_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend clear $net
      continue
    }
    set crossing 0
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {!$crossing && [$walker getNextPath $path]} {
      while {[$walker getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [[expr {$via eq "NULL" ? [$shape getVia] : $via}] getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > 2} continue
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set crossing 1
            break
          }
        }
        if {$crossing} break
      }
    }
    if {$crossing} {
      lappend free $net
    } else {
      lappend clear $net
    }
  }
  return [list $clear $free]
}

proc cell_boxes {names halo} {
  set block [ord::get_db_block]
  set margin [expr {int($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# The detailed router reads a special box as a path along its direction and extends it by half its width at
# both ends, so the copy is shortened by as much and carries its direction, which a short stub would lose. A
# trunk's copy is widened by the spacing that its rule adds, since the router keeps only the layer's spacing
# to a special wire.
proc special_box {swire layer x0 y0 x1 y1 {margin 0}} {
  if {$x1 - $x0 >= $y1 - $y0} {
    set half [expr {($y1 - $y0) / 2}]
    odb::dbSBox_create $swire $layer [expr {$x0 + $half}] [expr {$y0 - $margin}] [expr {$x1 - $half}] [expr {$y1 + $margin}] \
      NONE $::sbox_horizontal
  } else {
    set half [expr {($x1 - $x0) / 2}]
    odb::dbSBox_create $swire $layer [expr {$x0 - $margin}] [expr {$y0 + $half}] [expr {$x1 + $margin}] [expr {$y1 - $half}] \
      NONE $::sbox_vertical
  }
}
set sbox_horizontal 1
set sbox_vertical 2

proc rule_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# The wire path walker leaves out a wire's patches (RECT), so they are read from the DEF that the session read.
proc def_patches {file_name} {
  set patches {}
  set file [open $file_name]
  set in_nets 0
  while {[gets $file line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} continue
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {[regexp {NEW (\S+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
      dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  close $file
  return $patches
}

proc hold_wires {nets {patches {}}} {
  set tech [[ord::get_db] getTech]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set shapes 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    set ::held_guides([$net getName]) $guides
    $net clearGuides
    set swire [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
          foreach pad [$via getBoxes] {
            set layer [$pad getTechLayer]
            set margin [rule_margin $net $layer]
            if {$margin > 0} {
              special_box $swire $layer [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] \
                [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}] $margin
            }
          }
        } else {
          set layer [$shape getTechLayer]
          special_box $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [rule_margin $net $layer]
        }
        incr shapes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer_name x0 y0 x1 y1
        set layer [$tech findLayer $layer_name]
        special_box $swire $layer $x0 $y0 $x1 $y1 [rule_margin $net $layer]
        incr shapes
      }
    }
    # The router drops the regular wire of a special net, so the wire is set aside and attached again after.
    set ::held_wire([$net getName]) $wire
    $wire detach
    $net setSpecial
  }
  return $shapes
}

proc release_wires {nets} {
  foreach net $nets {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $::held_wire([$net getName]) attach $net
    foreach item $::held_guides([$net getName]) {
      lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
}

# GUIDES ACROSS SESSIONS
# The detailed router writes its pin access back into a database read from an .odb and fails there on held nets
# (DRT-0300, or a crash), so the held route runs in a session read from the DEF, which carries no guides.
proc write_net_guides {file_name} {
  set file [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $file [list [$net getName] [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
  }
  close $file
}

proc read_net_guides {file_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $file_name]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line name layer via_layer x0 y0 x1 y1 congested to_term jumper
    set via [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
    incr count
  }
  close $file
  return $count
}
