# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan controls inactive.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# GRADE
source build/kit/grade.tcl
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core clk_reg}]
set data_inputs [all_inputs -no_clocks]
# The timing model is written without driving cells, since it would count them into every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
}
set_load 0.010 [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_id* core*_snp_valid core*_snp_addr*}]
set_load 0.050 [get_ports {mem_*} -filter "direction == output"]
set_load 0.020 [get_ports {reg_ack reg_rdata*}]
set_load 0.020 [get_ports {scan_out*}]

source /opt/signoff/sdc.tcl

# CLK_CORE: CORE PORTS
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports {core*_req_valid core*_req_addr* core*_req_wdata* core*_req_op core*_req_id* core*_rsp_ready core*_snp_ack}]
set core_outputs [get_ports {core*_req_ready core*_rsp_valid core*_rsp_data* core*_rsp_id*}]
set snoop_outputs [get_ports {core*_snp_valid core*_snp_addr*}]
set_input_delay {*}$outside -max 4.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 4.5 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max 4.0 $snoop_outputs
set_output_delay {*}$outside -min 0.0 $snoop_outputs

# CLK_CORE: MEMORY PORT
set memory_inputs [get_ports {mem_*} -filter "direction == input"]
set memory_outputs [get_ports {mem_*} -filter "direction == output"]
set_input_delay {*}$outside -max 5.5 $memory_inputs
set_input_delay {*}$outside -min 0.0 $memory_inputs
set_output_delay {*}$outside -max 5.5 $memory_outputs
set_output_delay {*}$outside -min 0.0 $memory_outputs

# CLK_CORE: SCAN PORTS
# Chain 3 shifts in the register port's domain, so its two ports are timed with that port below.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_inputs [get_ports scan_in\[$chain\]]
    lappend core_scan_outputs [get_ports scan_out\[$chain\]]
  }
}
set_input_delay {*}$outside -max 5.5 $core_scan_inputs
set_input_delay {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 5.5 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# CLK_REG: REGISTER PORT
set register_side [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_side -max 16.0 $register_inputs
set_input_delay {*}$register_side -min 0.0 $register_inputs
set_output_delay {*}$register_side -max 16.0 $register_outputs
set_output_delay {*}$register_side -min 0.0 $register_outputs
set_input_delay {*}$register_side -max 5.5 [get_ports {scan_in[3]}]
set_input_delay {*}$register_side -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$register_side -max 5.5 [get_ports {scan_out[3]}]
set_output_delay {*}$register_side -min 0.0 [get_ports {scan_out[3]}]

# RESETS
# Both resets assert asynchronously and are released through reset_sync, so only a bound on the wire to the synchronizers is kept.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The synchronizers take any release edge, so there is no hold requirement at the port.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLK_REG AND CLK_CORE CROSSING
# The four-phase handshake passes req, ack and each side's reset state through sync_2ff and holds its fields while they are sampled, so each crossing needs only a bound shorter than one clk_core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# As above, in the other direction.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold has no meaning between asynchronous clocks, so it is dropped on the crossing alone.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
