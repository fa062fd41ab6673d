source build/kit/kit.tcl
set role $::env(CORNER_ROLE)
set top l2c
set partition l2c_bank

# FILES
# A whole signoff run leaves each level's netlist and parasitics, which are taken first. Before that run the
# flow's final netlist and its own extraction stand in.
proc level_files {name role} {
  global kit_corner
  set signoff build/signoff/$name
  set netlist $signoff/layout/final.v
  foreach corner [list $role $kit_corner($role)] {
    set spef $signoff/parasitics/$corner.spef
    if {[file exists $netlist] && [file exists $spef]} {
      return [list $netlist $spef signoff]
    }
  }
  set stage [expr {$name eq "l2c_bank" ? "8_eco" : "11_eco"}]
  return [list build/$name/$stage.v build/$name/$stage.spef flow]
}

lassign [level_files $top $role] top_netlist top_spef top_source
lassign [level_files $partition $role] partition_netlist partition_spef partition_source
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef] {
  if {![file exists $file]} {
    puts "flat: FAIL $file is missing"
    exit 1
  }
}
puts "flat: $top from $top_source ($top_netlist, $top_spef)"
puts "flat: $partition from $partition_source ($partition_netlist, $partition_spef)"

# LIBRARIES
# Sign-off reads the flow platform's copies of the kit's Liberty, whose pin capacitances carry no range, so the
# flat timing reads the same files.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach lib [concat $kit_cell_lib($role) $kit_sram_libs($role)] {
  set copy $platform_libs/[file tail $lib]
  if {![file exists $copy]} {
    puts "flat: FAIL $copy is missing"
    exit 1
  }
  read_liberty $copy
}

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top
set instances {}
foreach cell [get_cells -filter "ref_name == $partition"] {
  lappend instances [get_full_name $cell]
}
if {[llength $instances] != 4} {
  puts "flat: FAIL found [llength $instances] instances of $partition in $top, not 4"
  exit 1
}

# PARASITICS
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $partition_spef
}
