# DIODES
set block_diode_master [[ord::get_db] findMaster $kit_antenna_cell]
set block_diodes 0
proc add_diode {net x y} {
  global block_diode_master block_diodes
  set diode [odb::dbInst_create [ord::get_db_block] $block_diode_master "block_diode_$block_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr block_diodes
}

# DIODES AT INPUT PORTS
# A partition's own check can't see the parent's wire on an input pin, and the strict deck found gates behind
# the banks' pins charged by the top's wires. A diode stands beside each gate that an input port drives, so
# that the router joins the two on the lowest metal. The port buffers' nets stay kept from the repairs.
if {[info exists antenna_port_inputs] && $antenna_port_inputs} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
    }
    $net setDoNotTouch $kept
  }
}

# DIODES AT HARDENED BLOCKS
# A hardened block's abstract has no antenna values, so the checker can't see the gates behind its inputs nor
# the drivers behind its outputs. A diode stands beside each of its input pins and beside each gate that one of
# its outputs drives.
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists antenna_block_inputs] || !$antenna_block_inputs} break
  if {![[$inst getMaster] isBlock] || [lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        add_diode $net $x $y
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "diodes at pins: $block_diodes"
detailed_placement
global_connect

# PORT BUFFERS FREED
# The nets of the buffers at the ports are dont_touch from placement on, so that the placer leaves the buffers
# at their pins. The antenna repair stops where such a net is due a diode (ODB-0373), so the nets are freed
# here, once the cells are placed. Only legalization moves the buffers after this.
if {[info exists antenna_block_inputs] && $antenna_block_inputs} {
  set freed_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr freed_nets
    }
  }
  puts "port buffer nets freed: $freed_nets"
}
