# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode holds the scan enable and the test mode active.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# GRADE
source build/kit/grade.tcl
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set data_inputs [all_inputs -no_clocks]
# The timing model is written without driving cells, since it would count them into every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: SCAN PORTS
set outside [at_mean_arrival clk_core]
set scan_arrival 12.0
set scan_required 12.0
set_input_delay {*}$outside -max $scan_arrival [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_required [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# CLK_CORE: SPINE PORTS
set spine_arrival 3.0
set spine_required 3.0
set reset_arrival 5.0
set spine_inputs [get_ports -filter "name != rst_n && name !~ scan_*" $data_inputs]
set spine_outputs [get_ports -filter "name !~ scan_*" [all_outputs]]
set_input_delay {*}$outside -max $spine_arrival $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_required $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# CLK_CORE: RESET
set_input_delay {*}$outside -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
