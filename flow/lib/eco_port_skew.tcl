source flow/lib/eco_session.tcl

# PORT SKEW
# A round that delays the clock of port registers that the tree clocks early. Sign-off holds each port register of
# clk_core within 0.5 ns of their mean arrival at the slow corner, and the gated read-data tree of u_mem_arb came out
# shallow (top run 48, u_mem_arb.rd_data[43] at 1.92 ns against a mean of 2.485). The highest buffer of the tree
# whose port registers are all early becomes a delay cell of the same function, a longer one each pass, and the
# arrivals are read again on the same extraction, since no net is added. Weaker leaf buffers were tried first and
# made the earliest register earlier still, since their lighter inputs speed up the level above. Arrivals are the
# late ones at the slow corner, which spread a little more than sign-off's, so the margin holds.
set skew_limit 0.5
set skew_margin 0.12
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# PORT REGISTERS
proc clock_pin_of {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set port_registers {}
set data_inputs [lmap port [all_inputs -no_clocks] {
  expr {[string match {rst_*} [get_name $port]] || [string match {scan_*} [get_name $port]] ? [continue] : $port}
}]
foreach port $data_inputs {
  foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
    # A constant's startpoint, such as a tie on core0_snp_addr[1], has no cell that get_cells can return.
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    dict set port_registers [get_full_name $cell] 1
  }
}
foreach port [all_outputs] {
  if {[string match {scan_*} [get_name $port]]} continue
  foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
    # A constant's startpoint, such as a tie on core0_snp_addr[1], has no cell that get_cells can return.
    if {[catch {get_cells -quiet -of_objects $pin} cell] || $cell eq ""} continue
    dict set port_registers [get_full_name $cell] 1
  }
}

set core_clock [get_clocks clk_core]
set clock_pins {}
foreach name [dict keys $port_registers] {
  set cell [get_cells $name]
  if {[get_property $cell is_macro] || [get_property $cell is_hierarchical]} continue
  set pin [clock_pin_of $cell]
  if {$pin eq ""} continue
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] clk_core] < 0} continue
  lappend clock_pins $pin
}
puts "ECO port skew: [llength $clock_pins] port registers of clk_core"

proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK TREE
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc tree_cell {cell} {
  set master [get_property $cell ref_name]
  expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master] || [string match "sg13g2_slgcp_*" $master]}
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} {
      return $pin
    }
  }
  return ""
}

# Whether every port register below a tree cell is early, read down the tree with an early exit.
proc all_early {cell early_pins port_pins} {
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [get_pins -of_objects $current -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $port_pins $name]} {
        if {![dict exists $early_pins $name]} {
          return 0
        }
        continue
      }
      set load_cell [get_cells -of_objects $load]
      if {[tree_cell $load_cell] && [get_full_name [clock_input $load_cell]] eq $name} {
        lappend queue $load_cell
      }
    }
  }
  return 1
}

set port_pins [dict create]
foreach pin $clock_pins {
  dict set port_pins [get_full_name $pin] 1
}

set delayed {}
for {set pass 0} {$pass < [llength $delay_cells]} {incr pass} {
  set values [arrivals $clock_pins]
  set floor [expr {[mean $values] - $skew_limit + $skew_margin}]
  set early_pins [dict create]
  foreach pin $clock_pins value $values {
    if {$value < $floor} {
      dict set early_pins [get_full_name $pin] 1
    }
  }
  puts "ECO port skew pass $pass: mean [format %.3f [mean $values]], earliest [format %.3f [tcl::mathfunc::min {*}$values]], floor [format %.3f $floor], early port registers [dict size $early_pins]"
  if {![dict size $early_pins]} break

  # Highest buffer above each early register with only early port registers below it
  set tops [dict create]
  foreach name [dict keys $early_pins] {
    set top ""
    set cell [driver_cell [get_pins $name]]
    while {$cell ne "" && [tree_cell $cell] && [all_early $cell $early_pins $port_pins]} {
      if {![string match "sg13g2_slgcp_*" [get_property $cell ref_name]]} {
        set top $cell
      }
      set cell [driver_cell [clock_input $cell]]
    }
    if {$top ne ""} {
      dict set tops [get_full_name $top] 1
    }
  }

  set changed 0
  foreach name [dict keys $tops] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set index [expr {[lsearch -exact $delay_cells $master] + 1}]
    if {$index >= [llength $delay_cells]} continue
    set slower [lindex $delay_cells $index]
    replace_cell $cell $slower
    puts "ECO port skew: $name $master -> $slower"
    dict set delayed $name $slower
    incr changed
  }
  if {!$changed} break
}

set values [arrivals $clock_pins]
puts "ECO port skew after: mean [format %.3f [mean $values]], earliest [format %.3f [tcl::mathfunc::min {*}$values]], latest [format %.3f [tcl::mathfunc::max {*}$values]], cells delayed [dict size $delayed]"
source flow/lib/eco_handover.tcl
