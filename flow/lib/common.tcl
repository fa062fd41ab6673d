source build/kit/kit.tcl
set block $::env(BLOCK)
set out build/$block
file mkdir $out/reports
source flow/$block/setup.tcl
source flow/lib/report.tcl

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

# A stage reads the database, the Liberty of each corner and the functional constraints. Once the tree is
# built, the constraints time its clocks as propagated and take the port budgets from its mean arrival.
proc open_stage {database {roles slow} {tree_built 0}} {
  global block
  set ::clock_tree_built $tree_built
  define_corners {*}$roles
  read_libraries $roles
  read_db $database
  read_sdc constraints/$block.func.sdc
  source flow/lib/parasitics.tcl
  apply_dont_use
}

# Parasitics of the routed wires from the platform's extraction rules, read for every corner.
proc extract_stage {stage} {
  global out kit_rcx_rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $out/$stage.spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $out/$stage.spef
  }
}
