# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# cells added since the power grid, by repair and scan, join the supply nets
global_connect
