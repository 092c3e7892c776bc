set_input_delay 1.0 [get_ports {din enable}]
set_load 0.01 [get_ports dout]
