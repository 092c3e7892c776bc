# met1 carries the rails and most pin access, so it is derated most.
# These are set only for routing, because the placer would read them as congestion.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
set_global_routing_layer_adjustment met5 0.15
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
