source flow/lib/eco_session.tcl

# UPSIZE
# A round that only resizes. repair_design judges a slew fix on estimated wires, so a miss that only sign-off's
# extraction shows can survive its rounds. Here each driver of a pin over the margin takes the next stronger cell
# of its family, and the slews are read again on the same extraction, which stays valid since no net is added.
# The limit is the grade's 0.9 ns less the 10% margin of the repair rounds.
set eco_slew_limit [expr {0.9 * 0.9}]
set upsized {}
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $eco_slew_limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [is_clock_net $db_net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {![dict size $drivers]} break

  set changed 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} continue
    set stronger ""
    foreach size {2 4 8 16} {
      if {$size <= $drive} continue
      set candidate [get_lib_cells -quiet */$family$size]
      if {[llength $candidate] && ![get_property [lindex $candidate 0] dont_use]} {
        set stronger $family$size
        break
      }
    }
    if {$stronger eq ""} {
      puts "ECO upsize: $name ($master) has no stronger cell"
      continue
    }
    replace_cell $cell $stronger
    puts "ECO upsize: $name $master -> $stronger"
    dict set upsized $name $stronger
    incr changed
  }
  if {!$changed} break
}

puts "ECO upsized: [dict size $upsized]"
source flow/lib/eco_handover.tcl
