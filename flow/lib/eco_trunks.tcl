source flow/lib/common.tcl
source flow/lib/eco.tcl
set from $::env(ECO_FROM)
set to $::env(ECO_TO)

# TRUNK ROUTE ROUND
# An ECO's detailed route reroutes a changed trunk net with the signal layers, and the port-skew round reached
# its delay cell's output on Metal2 and Metal3 just outside the cell (top run 49). Each trunk net with a wire
# below Metal4 outside the cells on it is routed again here, alone on Metal4 and Metal5 with every other wire
# held, once the signal wires that cross the cell there below Metal4 are freed. The session reads the DEF and
# the guides of the round before.
set session_roles {slow typical fast}
set session_def $out/$from.def
set session_core $out/${from}_edit.core
set session_guides $out/${from}_edit.guides
source flow/lib/def_session.tcl
remove_fillers
set design [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_level [[$tech findLayer Metal4] getRoutingLevel]

# WIRES BELOW THE TRUNK LAYERS
proc low_shapes {net} {
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $::trunk_level} continue
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc inside {box outline} {
  lassign $box x0 y0 x1 y1
  expr {$x0 >= [$outline xMin] && $y0 >= [$outline yMin] && $x1 <= [$outline xMax] && $y1 <= [$outline yMax]}
}

proc touches {box outline} {
  lassign $box x0 y0 x1 y1
  expr {$x1 >= [$outline xMin] && $x0 <= [$outline xMax] && $y1 >= [$outline yMin] && $y0 <= [$outline yMax]}
}

# A trunk net's loads are buffers and inverters, antenna diodes aside, as the trunk rule counts them. A net with
# the trunk's routing rule that also reaches a clock gate or a register is a leaf net.
proc trunk_load {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $::kit_antenna_cell} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc is_trunk {net} {
  if {[$net getNonDefaultRule] eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![trunk_load $iterm]} {
      return 0
    }
  }
  return 1
}

# Trunk nets with a wire below Metal4 outside their cells, and the cells where those wires start
set trunks {}
set pin_cells {}
foreach net [$design getNets] {
  if {[$net isSpecial] || ![is_trunk $net]} continue
  set outlines [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  set outside {}
  foreach box [low_shapes $net] {
    if {[llength [lmap outline $outlines {expr {[inside $box $outline] ? $outline : [continue]}}]]} continue
    lappend outside $box
  }
  if {![llength $outside]} continue
  lappend trunks $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach box $outside {
      if {[touches $box [$inst getBBox]]} {
        dict set pin_cells [$inst getName] $inst
      }
    }
  }
  puts "trunk net [$net getName]: [llength $outside] wires below Metal4 outside its cells"
}
puts "trunk nets to route again: [llength $trunks], at cells [dict keys $pin_cells]"

# Signal wires below Metal4 over those cells
set crossing {}
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$design getNets] {
  if {[$net isSpecial] || [is_clock_net $net] || [$net getWire] eq "NULL"} continue
  set over 0
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  while {!$over && [$walker getNextPath $path]} {
    while {[$walker getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [[expr {$via eq "NULL" ? [$shape getVia] : $via}] getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] >= $trunk_level} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach inst [dict values $pin_cells] {
        if {[touches $box [$inst getBBox]]} {
          set over 1
          break
        }
      }
      if {$over} break
    }
  }
  if {$over} {
    lappend crossing $net
  }
}
puts "signal nets over those cells: [llength $crossing] [lmap net $crossing {$net getName}]"

# TRUNKS ALONE
set patches [def_patches $session_def]
destroy_wires [concat $trunks $crossing]
set held {}
set aside {}
foreach net [$design getNets] {
  if {[$net isSpecial] || [lsearch -exact $trunks $net] >= 0} continue
  if {[$net getWire] ne "NULL"} {
    lappend held $net
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  set set_aside_guides([$net getName]) $guides
  $net clearGuides
  $net setSpecial
  lappend aside $net
}
puts "held nets: [llength $held], [hold_wires $held $patches] shapes; unrouted nets set aside: [llength $aside]"

set_routing_layers -signal $trunk_layer_range -clock $trunk_layer_range
if {[llength $trunks]} {
  detailed_route -output_drc $out/reports/${to}_trunks.drc.rpt -verbose 1
  puts "trunk route: router violations [drt::detailed_route_num_drvs]"
}
release_wires $held
foreach net $aside {
  $net clearSpecial
  foreach entry $set_aside_guides([$net getName]) {
    lassign $entry layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

# HAND-OVER
# The router keeps the layer range of its first run in a session, so the freed signal nets route in a session
# of their own with the trunks held, as any round's route does (eco_route.tcl).
write_db $out/${to}_edit.odb
write_def $out/${to}_edit.def
write_net_guides $out/${to}_edit.guides
set core [$design getCoreArea]
set core_file [open $out/${to}_edit.core w]
puts $core_file "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $core_file
set cells_file [open $out/${to}_edit.cells w]
puts $cells_file [join [dict keys $pin_cells] \n]
close $cells_file
