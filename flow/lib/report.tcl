# Clock pins of every register and macro, the sinks that the insertion delay limit counts.
proc clock_sinks {} {
  return [concat [all_registers -clock_pins] [get_pins -quiet */A_CLK]]
}

proc sta_net {net} {
  return [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
}

# Latest and earliest arrival of the rising clock edge over the sinks, the slow corner's late path.
proc clock_figures {} {
  set latest 0.0
  set earliest 1e9
  set count 0
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr count
  }
  if {!$count} {
    set earliest 0.0
  }
  set slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects [sta_net $net]] {
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
  }
  return [list $count $earliest $latest $slew]
}

# Placed standard-cell area without fill, decap and antenna cells, over the core less the macros.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]] && ![string match {sg13g2_decap*} [$master getName]]
              && ![string match {sg13g2_antenna*} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list $cells [expr {100.0 * $cells / ($core_area - $macros)}]]
}

proc slack_or_none {value} {
  if {abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

# A summary of figures, the worst paths and the endpoint lists of a stage. Extra lines (overflow, router
# violations) come from the stage itself.
proc report_stage {stage {extra {}}} {
  global out
  set scenes [sta::scenes]
  set summary [open $out/reports/$stage.summary w]
  foreach scene $scenes {
    puts $summary "setup_wns_$scene [slack_or_none [sta::worst_slack -max -scene $scene]]"
    puts $summary "setup_tns_$scene [format %.3f [sta::total_negative_slack -max -scene $scene]]"
    puts $summary "hold_wns_$scene [slack_or_none [sta::worst_slack -min -scene $scene]]"
    puts $summary "hold_tns_$scene [format %.3f [sta::total_negative_slack -min -scene $scene]]"
  }
  lassign [clock_figures] sinks earliest latest slew
  puts $summary "clock_sinks $sinks"
  puts $summary "insertion_min_ns [format %.3f $earliest]"
  puts $summary "insertion_max_ns [format %.3f $latest]"
  puts $summary "clock_spread_ns [format %.3f [expr {$latest - $earliest}]]"
  puts $summary "clock_slew_max_ns [format %.3f $slew]"
  lassign [utilization] cells percent
  puts $summary "cell_area_um2 [format %.0f $cells]"
  puts $summary "utilization_pct [format %.1f $percent]"
  puts $summary "design_area_um2 [format %.0f [expr {[rsz::design_area] * 1e12}]]"
  foreach {key value} $extra {
    puts $summary "$key $value"
  }
  close $summary

  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $out/reports/$stage.setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 3 > $out/reports/$stage.hold_$scene.rpt
    report_clock_skew -setup -scenes $scene -digits 3 > $out/reports/$stage.skew_$scene.rpt
  }
  report_checks -path_delay max -group_path_count 200 -format end > $out/reports/$stage.endpoints.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/$stage.electrical.rpt
  report_design_area > $out/reports/$stage.area.rpt

  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  set file [open $out/reports/$stage.cells.rpt w]
  foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $file "$master $count"
  }
  close $file
}
