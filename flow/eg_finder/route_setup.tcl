# Settings and reports shared by the two global-route sessions of the top's route stage
# (route_diodes.tcl and route_global.tcl), sourced after the design is loaded.
source_step_tcl PRE GLOBAL_ROUTE

proc route_global_report {label} {
  puts [format "route_global %s: setup %.3f ns, hold %.3f ns, setup tns %.1f ns, slew misses %d, cap misses %d" \
    $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc route_global_diodes {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      incr count
    }
  }
  return $count
}

# a full global route of the loaded design, on whose parasitics the session then works
proc route_global_full {congestion_report} {
  pin_access
  global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -global_routing
}
