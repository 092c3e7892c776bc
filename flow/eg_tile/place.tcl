# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The list multiplexers carry 2 x LIST_DEPTH x 32 bits through five-way selects in a small
# area, and global routing overflowed there. One site on each side of their cells leaves tracks.
set list_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "u_sort_list/*" $name] || [string match "u_list_output/*" $name]} {
    lappend list_cells [sta::find_instance $name]
  }
}
if {[llength $list_cells] == 0} {
  error "place.tcl: no cell of u_sort_list or u_list_output found"
}
set_placement_padding -instances $list_cells -left 1 -right 1

# cells added by port buffering and repair join the supply nets
global_connect
