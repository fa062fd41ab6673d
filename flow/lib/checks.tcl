source flow/lib/common.tcl
set mode $::env(MODE)
define_corners slow
read_libraries slow
read_db $out/3_place.odb

# Each section is framed, so that the caller can tell a clean section from one that never ran.
puts "== begin sdc"
read_sdc constraints/$block.$mode.sdc
puts "== end sdc"
source flow/lib/parasitics.tcl
estimate_parasitics -placement

puts "== begin check_setup"
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock
puts "== end check_setup"

puts "== begin placement"
if {[catch {check_placement -verbose} message]} {
  puts "placement error: $message"
} else {
  puts "placement ok"
}
puts "== end placement"

puts "== begin macros"
set db_block [ord::get_db_block]
set core [$db_block getCoreArea]
set macros {}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "macro $name error: [join $problems {, }]"
  } else {
    puts "macro $name ok [$inst getOrient]"
  }
}
puts "== end macros"

puts "== begin power"
set unconnected 0
foreach inst [$db_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "power error: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "power error: $net $message"
  } else {
    puts "power ok $net"
  }
}
puts "== end power"
