source /opt/signoff/sdc.tcl

create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ctrl_clk -period 50.0 [get_ports ctrl_clk]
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
# The view's 0.04 ns input slew limit lies beyond any sky130hd driver at the slow corner and
# is removed from the run-time copy. A design-wide 0.75 ns limit bounds the slew at the SRAM
# pins instead, whose tables are flat in slew.
set_max_transition 0.75 [current_design]

# drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# clk: links
set core [at_mean_arrival clk]
set links [get_ports {link_data* link_valid* link_orbit*}]
set_input_delay {*}$core -max 5.6 $links
set_input_delay {*}$core -min 0.0 $links

# clk: candidates
set candidates [get_ports {cand_data* cand_valid cand_first}]
set_output_delay {*}$core -max 5.0 $candidates
set_output_delay {*}$core -min 0.0 $candidates

# test ports
# The tester holds both low in function, so the scan inputs reach only the disabled
# scan data arcs and carry no budget in this mode. The shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]
# held low in function, see above
set_case_analysis 0 [get_ports scan_mode]

# The chain ports still get a budget, because the tile netlist is a black box
# to an early check and its chain inputs would otherwise have no delay.
# Chain 10 is in the control domain and is constrained with the control port below.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
# The tester drives and reads the chains only in shift, whose constraints give them the
# tester's budget at 40 ns. In function they carry 5 ns each way: the tile's own function
# constraints let its scan_in pins see data up to 6 ns after the edge, which leaves 1 ns
# for the top's wires from a 5 ns port, and the tester's 10 ns left 2.5 ns of the period for
# the tiles' and the top's clock latency of about 5 ns (on the rebuilt top scan_out[0]
# missed by 1.38 ns, and u_tile1/scan_in[0] by 1.06 ns on the global route of trial x3).
set_input_delay {*}$core -max 5.0 $chain_inputs
set_input_delay {*}$core -min 0.0 $chain_inputs
set_output_delay {*}$core -max 5.0 $chain_outputs
set_output_delay {*}$core -min 0.0 $chain_outputs

# ctrl_clk: control port
set control [at_mean_arrival ctrl_clk]
set control_inputs [get_ports {ctrl_req ctrl_write ctrl_addr* ctrl_wdata*}]
set control_outputs [get_ports {ctrl_ack ctrl_rdata*}]
set_input_delay {*}$control -max 25.0 $control_inputs
set_input_delay {*}$control -min 0.0 $control_inputs
set_output_delay {*}$control -max 25.0 $control_outputs
set_output_delay {*}$control -min 0.0 $control_outputs

# ctrl_clk: control scan chain, with the tester's budget as for the core chains
set_input_delay {*}$control -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$control -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$control -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$control -min 0.0 [get_ports {scan_out[10]}]

# asynchronous resets
# rst_n and ctrl_rst_n are asserted at any time and released into two-stage reset
# synchronizers. They are referred to the clock of their own domain, their paths are
# bounded to one core period, and they get no hold check.
set resets [get_ports {rst_n ctrl_rst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay 12.5 -ignore_clock_latency -from $resets
# released through the reset synchronizers, never sampled as data
set_false_path -hold -from $resets

# control to core crossings
# The request bits enter two-stage synchronizers. The committed set has no reset and changes
# only at the ctrl_clk edge that raises the request, at least one clk cycle before the core
# can see it, so it is stable while the core can capture it: the next change waits for the
# acknowledge to rise and fall, and after a control reset for the reset's minimum length of
# four ctrl_clk cycles, long after the core has seen the request fall (two clk cycles).
# One clk period bounds both, and hold is not checked across the asynchronous clocks.
set control_to_core [get_pins -hierarchical {
  u_config_sync/u_sync_request/stage1*/D
  u_status_sync/u_sync_request/stage1*/D
  u_config_sync/threshold*/D
  u_config_sync/fraction*/D
  u_config_sync/link_mask*/D
  u_config_sync/read_delay*/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ctrl_clk] -to $control_to_core
# synchronized or handshake-held, see above
set_false_path -hold -from [get_clocks ctrl_clk] -to $control_to_core

# core to control crossings
# The acknowledge bits enter two-stage synchronizers, and the status snapshot is held from
# before the acknowledge until the control side has taken it.
set core_to_control [get_pins -hierarchical {
  u_config_sync/u_sync_acknowledge/stage1*/D
  u_status_sync/u_sync_acknowledge/stage1*/D
  u_status_sync/align_status*/D
  u_status_sync/align_errors*/D
  u_status_sync/events_written*/D
}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to $core_to_control
# synchronized or handshake-held, see above
set_false_path -hold -from [get_clocks clk] -to $core_to_control
