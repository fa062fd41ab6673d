yosys -import
source build/kit/kit.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
set out build/$block
file mkdir $out/reports

# LIBRARIES
read_liberty -lib $kit_cell_lib(slow)
foreach lib $kit_sram_libs(slow) {
  read_liberty -lib $lib
}

# ELABORATE
set slang_options {}
foreach module $hard_blocks {
  lappend slang_options --blackboxed-module $module
}
read_slang --top $top {*}$slang_options {*}$rtl_files
hierarchy -check -top $top
foreach module $hard_blocks {
  foreach parameter $hard_block_parameters {
    setparam -unset $parameter t:$module
  }
}

# GENERIC SYNTHESIS
synth -top $top -flatten -run :fine
opt -full
synth -top $top -run fine:check

# Registers take the names of their outputs, so the netlist can be compared register by register.
splitnets
yosys rename -wire t:*DFF*

# TECHNOLOGY MAPPING
set dont_use_options {}
foreach cell [concat $kit_dont_use sg13g2_dfrbp_1 sg13g2_sdf*] {
  lappend dont_use_options -dont_use $cell
}
dfflibmap -liberty $kit_cell_lib(slow) {*}$dont_use_options
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D [expr {int($clock_period_ns * 1000)}] -liberty $kit_cell_lib(slow) -constr $out/abc.constr \
  -script flow/lib/abc.script {*}$dont_use_options

# CLEAN UP
opt_clean -purge
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
setundef -zero
opt_clean -purge
insbuf -buf {*}$kit_buffer
check -assert

# REPORTS
set liberty_options {}
foreach lib [concat $kit_cell_lib(slow) $kit_sram_libs(slow)] {
  lappend liberty_options -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$liberty_options
tee -q -o $out/reports/synth_logic_cells.txt select -count t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
