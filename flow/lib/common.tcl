source build/kit/kit.tcl
set block $::env(BLOCK)
set out build/$block
file mkdir $out/reports
source flow/$block/setup.tcl

proc read_libraries {roles} {
  global kit_cell_lib kit_sram_libs block_libs
  foreach role $roles {
    foreach lib [concat $kit_cell_lib($role) $kit_sram_libs($role) [dict get $block_libs $role]] {
      read_liberty -corner $role $lib
    }
  }
}

proc apply_dont_use {} {
  foreach pattern $::kit_dont_use {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc read_physical {} {
  global kit_tech_lef kit_cell_lef kit_sram_lefs block_lefs
  foreach lef [concat $kit_tech_lef $kit_cell_lef $kit_sram_lefs $block_lefs] {
    read_lef $lef
  }
}

# A stage reads the database, the Liberty of each corner and the functional constraints.
proc open_stage {database {roles slow}} {
  global block
  define_corners {*}$roles
  read_libraries $roles
  read_db $database
  read_sdc constraints/$block.func.sdc
  source flow/lib/parasitics.tcl
  apply_dont_use
}

proc report_stage {stage} {
  global out
  set summary [open $out/reports/$stage.summary w]
  puts $summary "wns [format %.3f [sta::worst_slack -max]]"
  puts $summary "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $summary "hold_wns [format %.3f [sta::worst_slack -min]]"
  puts $summary "cell_area [format %.0f [expr {[rsz::design_area] * 1e12}]]"
  close $summary
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $out/reports/$stage.setup.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $out/reports/$stage.endpoints.rpt
  report_tns > $out/reports/$stage.tns.rpt
  report_wns > $out/reports/$stage.wns.rpt
  report_design_area > $out/reports/$stage.area.rpt
}
