source /opt/signoff/sdc.tcl

create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the tile boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# row and configuration inputs
# The distribution register sits below the tile, so the top gets 7.0 ns for its
# clock-to-output (0.7 ns) and up to 0.4 mm of buffered wire, a tile width and a channel.
# Every input is held against an arrival right at the mean clock edge, since a top
# register clocked early can reach a pin with no delay of its own.
set south_inputs [get_ports {row_data* row_valid row_first row_early cfg_threshold* cfg_fraction*}]
set_input_delay {*}$outside -max 7.0 $south_inputs
set_input_delay {*}$outside -min 0.0 $south_inputs

# cfg_tile_id is tied at the top and never switches, so it gets a token delay of 0.1 ns.
# This keeps its paths bounded without a false path and without the row budget.
set_input_delay {*}$outside -max 0.1 [get_ports cfg_tile_id*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_tile_id*]

# synchronized core reset
# The reset synchronizer is in the top, which gets 6.5 ns to bring rst_n to four tiles.
set_input_delay {*}$outside -max 6.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# border exchange
# The cycle is split between the sender and the receiver, 5.6 ns each after the 0.4 ns
# uncertainty, which leaves 0.8 ns for the 40 um channel and for skew between the tiles.
set_output_delay {*}$outside -max 6.5 [get_ports {xchg_west_out* xchg_east_out*}]
set_output_delay {*}$outside -min -0.2 [get_ports {xchg_west_out* xchg_east_out*}]
set_input_delay {*}$outside -max 6.5 [get_ports {xchg_west_in* xchg_east_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {xchg_west_in* xchg_east_in*}]

# candidate list
# The merge buffers sit at the east end of the north strip, up to 1.8 mm away.
set_output_delay {*}$outside -max 7.0 [get_ports list_*]
set_output_delay {*}$outside -min -0.2 [get_ports list_*]

# test ports
# scan_en stays free in this mode so that scan paths are timed and repaired for hold.
set_input_delay {*}$outside -max 7.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.2 [get_ports scan_out*]
