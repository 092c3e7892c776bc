# Over the tiles and SRAMs only met5 is free, and with two met5 tracks to a gcell any
# derating there leaves one, so met5 keeps its whole capacity. met1 carries the rails and
# most pin access, so it is derated most. These are set only for routing, because the
# placer would read them as congestion.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.05
set_global_routing_layer_adjustment met5 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
