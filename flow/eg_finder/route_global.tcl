# Global route of the top's route stage, in place of the flow's own script, with timing and
# antenna repair on the global route's parasitics before any detailed route.
#
# The flow's own script reroutes incrementally after its repair without -allow_congestion
# and stopped there on the 25 single-net overflows that the detailed router is left to
# resolve (GRT-0116, GRT-0232). Without any repair here, the clean rebuild went from
# -1.38 ns setup and -0.06 ns hold at placement parasitics to -1.38 and -0.79 ns on the
# global route, and to -1.86 and -0.87 ns at sign-off: the tree's long wires to the link
# column lie on met2, which the placement estimate (met3 and met4) does not see. So this
# script repairs on the global route's parasitics, and its incremental reroutes allow the
# congestion that the first route allowed.
#
# Antennas are repaired here as well, before the detailed route lays a wire (ROUTE_ANTENNA_
# ITERATIONS rounds, 0 to skip), since repair after the detailed route needed about
# 2,400 diodes and the route that followed refused its guides (DRT-0352).
#
# The met4 strips along the SRAM edges are blocked before the first route (sram_edges.tcl
# gives the reason), so that no stage lays a wire there; the ECO stage used to block them
# only for its own route.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ROUTE_ANTENNA_ITERATIONS)]} {
  utl::error FLW 970 "route_global: ROUTE_ANTENNA_ITERATIONS is not set"
}
set antenna_rounds $::env(ROUTE_ANTENNA_ITERATIONS)
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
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

pin_access
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
route_global_report "first route"

# Antennas first, then timing. A repair of timing before the antenna repair saw clock nets that
# the antenna repair's reroute then laid anew: on clean rebuild 4 the first route ran the upper
# nets of the write_clk register tree far round (0.34 to 0.89 pF each, 10.39 ns of clock
# latency at u_buffer_write/write_data[240] against 4.88 ns at its launch, hold -4.43 ns),
# the hold repair put chains of up to 11 delay cells on the SRAM write paths, and after the
# diodes' reroute that clock was early again and setup read -2.16 ns. Repaired last, timing
# is repaired on the clock routes that the detailed route follows; the incremental reroute
# of the repair touches only the nets that it changes.
if {$antenna_rounds > 0} {
  set before [route_global_diodes]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $antenna_rounds -allow_congestion
  set after [route_global_diodes]
  check_placement -verbose
  puts "route_global: [expr {$after - $before}] antenna diodes placed on the global route"
  estimate_parasitics -global_routing
  route_global_report "after antenna repair"
  # The timing repair's incremental route cannot start from the antenna repair's: repair_design
  # stopped there on EST-0104 (inconsistent parasitics state, clean rebuild 5). The design with
  # its diodes is routed again from the start instead, as the first route was.
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  route_global_report "second route, with the diodes"
}

# Repair on the global route's parasitics; every net that it changes gets new guides.
# Each global_route call sets the congestion switch anew, and repair_design reroutes
# incrementally as it goes, so the start of the incremental route allows congestion too
# (without it repair_design stopped on GRT-0232).
global_route -start_incremental -allow_congestion
repair_design_helper
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
route_global_report "after repair"
# the antenna check on the final global route, whose misses the ECO stage's report shows again
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
