source /opt/signoff/sdc.tcl

create_clock -name clk -period 5.0 [get_ports clk]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 1.0 [get_ports data_in]
set_input_delay -clock clk -min [mean_clock_arrival clk] [get_ports data_in]
