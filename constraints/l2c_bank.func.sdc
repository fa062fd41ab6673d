# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan controls inactive.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# CLK_CORE: SPINE PORTS
set outside [at_mean_arrival clk_core]
set spine_arrival 3.0
set spine_required 3.0
set reset_arrival 5.0
set spine_inputs [get_ports -filter "name != rst_n && name != scan_en && name != scan_mode" $data_inputs]
set_input_delay {*}$outside -max $spine_arrival $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_required [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# CLK_CORE: RESET
set_input_delay {*}$outside -max $reset_arrival [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
