source flow/lib/common.tcl
source flow/lib/scan.tcl
open_stage $out/2_floorplan.odb slow
set_routing_layers -signal $signal_layers

# GLOBAL PLACEMENT WITHOUT PINS
global_placement -skip_io -density $place_density

# PINS
source flow/$block/pins.tcl

# SCAN CHAINS
scan_stitch $scan_chains $out/reports/scan_chains.txt

# TIE CELLS
# Synthesis leaves one tie cell of each kind. Its loads are grouped by 40 um tiles, at most 8 to a group, and
# each group gets a copy of the cell at its centre. The repairs leave constant nets alone, so a group that
# spans the block would keep its slew.
proc pin_position {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc share_tie_cells {cell port fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set copies 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    set tiles {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [pin_position $iterm] x y
      dict lappend tiles "[expr {$y / 40000}] [expr {$x / 40000}]" $iterm
    }
    set groups {}
    dict for {tile members} $tiles {
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        lappend groups [lrange $members $first [expr {$first + $fanout - 1}]]
      }
    }
    foreach group $groups {
      if {$group eq [lindex $groups 0]} {
        set driver $inst
        set shared $net
      } else {
        set driver [odb::dbInst_create $block $master "${cell}_share_$copies"]
        set shared [odb::dbNet_create $block "${cell}_share_${copies}_net"]
        [$driver findITerm $port] connect $shared
        incr copies
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        if {$shared ne $net} {
          $iterm disconnect
          $iterm connect $shared
        }
        lassign [pin_position $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $driver setPlacementStatus PLACED
    }
  }
  return $copies
}

# Each constant output port gets a tie cell of its own at its pin, since one cell driving ports along a whole
# edge broke the slew limit by several nanoseconds. A port that gives the shared net its name keeps the net, and
# the cell's other loads move to a new one.
proc tie_ports {cell port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set copies 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq [$net getName]} {
        set inner [odb::dbNet_create $block "${cell}_inner_$copies"]
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $inner
        }
        set target $net
      } else {
        set target [odb::dbNet_create $block "${cell}_port_${copies}_net"]
        $bterm disconnect
        $bterm connect $target
      }
      set driver [odb::dbInst_create $block $master "${cell}_port_$copies"]
      [$driver findITerm $port] connect $target
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr copies
    }
  }
  return $copies
}

foreach tie [list $kit_tie_high $kit_tie_low] {
  puts "tie cells: [tie_ports {*}$tie] at ports for [lindex $tie 0]"
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The scan controls are freed from their case analysis
# until design repair, so that they get port buffers and a buffer tree within the fanout limit too.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# Routability-driven, since the wires that leave the band between the macros crowd its corners.
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS AT THE PORTS
# Each port buffer stands at its pin, and its port net is kept from the repairs. The placer had left the top's
# memory port buffers up to 1.2 mm inside, the repairs then drove those ports from there, and the routed
# wires broke the slew limit. The timing-driven placer replaces some port buffers with its own, so any buffer
# alone on a port net counts.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
  }
  return $moved
}
puts "port buffers placed at their ports: [place_port_buffers]"

# SHARED TIE CELLS
# The tie cells are shared once their loads are placed, since the placer moved copies made before it hundreds
# of um from their groups.
foreach tie [list $kit_tie_high $kit_tie_low] {
  puts "tie cells: [share_tie_cells {*}$tie 8] copies of [lindex $tie 0]"
}
global_connect
detailed_placement

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
read_sdc constraints/$block.func.sdc
detailed_placement
report_stage 3_place_repair_design

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 70
detailed_placement
check_placement -verbose

# New buffers join the supplies.
global_connect

# REPORTS
estimate_parasitics -placement
report_stage 3_place
write_db $out/3_place.odb
