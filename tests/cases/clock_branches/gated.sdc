create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay 1.0 -clock clk [get_ports {din enable}]
set_output_delay 1.0 -clock clk [get_ports dout]
