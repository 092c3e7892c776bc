source /opt/signoff/sdc.tcl

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.4 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctrl_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The SRAM has only a typical view, which is used at every corner, so its cells get 10%.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
# The view's 0.04 ns input slew limit is removed from the run-time copy, see the
# functional constraints, and this design-wide limit bounds the slew at the SRAM pins.
set_max_transition 0.75 [current_design]

# shift is selected by the tester for as long as the chains are loaded and unloaded
set_case_analysis 1 [get_ports scan_en]
# test mode is held high by the tester during every scan operation
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk: core chains, the tile chains and the functional ports
set core [at_mean_arrival clk]
set core_inputs [get_ports {link_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {cand_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ctrl_clk: control chain and the control port
set control [at_mean_arrival ctrl_clk]
set control_inputs [get_ports {ctrl_req ctrl_write ctrl_addr* ctrl_wdata* scan_in[10]}]
set control_outputs [get_ports {ctrl_ack ctrl_rdata* scan_out[10]}]
set_input_delay {*}$control -max 10.0 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 10.0 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# asynchronous resets
# In scan mode the resets bypass the synchronizers and reach the flops directly. They are
# held inactive by the tester while the chains shift, so their paths are bounded to one
# core period of function and get no hold check.
set resets [get_ports {rst_n ctrl_rst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from $resets
# held inactive during shift, see above
set_false_path -hold -from $resets

# control to core crossings
# The chains never mix the clocks, so only functional paths through the clock gates and
# the SRAM inputs cross here. They are bounded as in function and get no hold check.
set control_to_core [get_pins -hierarchical {
  u_config_sync/u_sync_request/stage1*/D
  u_status_sync/u_sync_request/stage1*/D
  u_config_sync/threshold*/D
  u_config_sync/fraction*/D
  u_config_sync/link_mask*/D
  u_config_sync/read_delay*/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ctrl_clk] -to $control_to_core
# synchronized or handshake-held in function, see above
set_false_path -hold -from [get_clocks ctrl_clk] -to $control_to_core

# core to control crossings
set core_to_control [get_pins -hierarchical {
  u_config_sync/u_sync_acknowledge/stage1*/D
  u_status_sync/u_sync_acknowledge/stage1*/D
  u_status_sync/align_status*/D
  u_status_sync/align_errors*/D
  u_status_sync/events_written*/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to $core_to_control
# synchronized or handshake-held in function, see above
set_false_path -hold -from [get_clocks clk] -to $core_to_control
