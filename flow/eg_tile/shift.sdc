source /opt/signoff/sdc.tcl

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift is selected by the tester for as long as the chains are loaded and unloaded
set_case_analysis 1 [get_ports scan_en]

# drivers and loads at the tile boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# scan chain ports
# The top has 10 ns at its own pins, and up to 3 ns of top wire is added here.
set_input_delay {*}$outside -max 13.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 13.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
# They come from and go to top registers that shift at the same rate.
set data_inputs [get_ports {row_* cfg_threshold* cfg_fraction* rst_n xchg_*_in*}]
set_input_delay {*}$outside -max 13.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 13.0 [get_ports {xchg_*_out* list_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {xchg_*_out* list_*}]

# cfg_tile_id is tied at the top and never switches, so it gets a token delay of 0.1 ns.
set_input_delay {*}$outside -max 0.1 [get_ports cfg_tile_id*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_tile_id*]
