# Global route of the top's route stage, in place of the flow's own script, with timing
# repair on the global route's parasitics before any detailed route. It routes the database
# of route_diodes.tcl, which holds the antenna diodes, from the start.
#
# The flow's own script reroutes incrementally after its repair without -allow_congestion
# and stopped there on the single-net overflows that the route then left (GRT-0116,
# GRT-0232). Without any repair here, the clean rebuild went from
# -1.38 ns setup and -0.06 ns hold at placement parasitics to -1.38 and -0.79 ns on the
# global route, and to -1.86 and -0.87 ns at sign-off: the tree's long wires to the link
# column lie on met2, which the placement estimate (met3 and met4) does not see. So this
# script repairs on the global route's parasitics, and its incremental reroutes allow the
# congestion that the first route allowed. Repaired after the diodes, timing is repaired on
# the clock routes that the detailed route follows; the incremental reroute of the repair
# touches only the nets that it changes.
#
# The met4 strips along the SRAM edges are blocked before the first route (global_route.tcl,
# sram_edges.tcl gives the reason), so that no stage lays a wire there.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_0_grt_diodes.odb 5_0_grt_diodes.sdc
source [file join [file dirname [info script]] route_setup.tcl]

route_global_full $::global_route_congestion_report
route_global_report "route with the diodes"

# Repair on the global route's parasitics; every net that it changes gets new guides.
# Each global_route call sets the congestion switch anew, and repair_design reroutes
# incrementally as it goes, so the start of the incremental route allows congestion too
# (without it repair_design stopped on GRT-0232).
# repair_design gets the arguments of the flow's repair_design_helper and a wire length
# limit, ROUTE_MAX_WIRE_LENGTH um: without one, trial t10's repair left buf_16 and
# buf_12 drivers on up to 1,370 um of wire, and 16 of the 67 nets over the antenna rule
# after its detailed route were such wires into a buf_6 input (0.495 um2 of gate, about
# 800 um of met3 or met4 with one diode).
set repair_args [list -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
if {[info exists ::env(ROUTE_MAX_WIRE_LENGTH)] && $::env(ROUTE_MAX_WIRE_LENGTH) > 0} {
  lappend repair_args -max_wire_length $::env(ROUTE_MAX_WIRE_LENGTH)
}
global_route -start_incremental -allow_congestion
repair_design {*}$repair_args
repair_timing_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
route_global_report "after repair"

# The new full route does not lay every net as the first did, and it drops the first route's
# jumpers: trial t6b had 379 nets over the antenna rule here. Diodes and jumpers are added
# once more on this route, and the timing after them is reported. On trial t6b this round
# added 1,945 diodes to the first session's 2,687 and left 50 nets over the rule, with setup
# +0.001 ns and hold +0.041 ns after it (0.000 and +0.047 ns before it). A route read back
# from the first session's guides gives no parasitics for the repair (GRT-0008), and
# repair_design then stopped on RSZ-0074.
if {$::env(ROUTE_ANTENNA_ITERATIONS) > 0} {
  set before [route_global_diodes]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ROUTE_ANTENNA_ITERATIONS) -allow_congestion
  set after [route_global_diodes]
  check_placement -verbose
  puts "route_global: [expr {$after - $before}] antenna diodes placed on the route with the diodes"
  estimate_parasitics -global_routing
  route_global_report "after the last antenna repair"
}
# the antenna check on the final global route, whose misses the ECO stage's report shows again
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

global_connect
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
