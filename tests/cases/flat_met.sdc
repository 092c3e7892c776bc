source /opt/signoff/sdc.tcl

create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.0 [get_clocks clk]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 1.0 [get_ports data_in]
set_input_delay {*}$core -min 0.2 [get_ports data_in]
set_output_delay {*}$core -max 1.0 [get_ports data_out]
set_output_delay {*}$core -min 0.0 [get_ports data_out]
