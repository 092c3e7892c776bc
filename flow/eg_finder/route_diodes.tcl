# First session of the top's route stage: the first global route and the antenna repair on
# it, before any timing repair. It writes 5_0_grt_diodes.odb, which route_global.tcl routes
# again and repairs.
#
# Antennas are repaired on the global route, before the detailed route lays a wire
# (ROUTE_ANTENNA_ITERATIONS rounds, 0 to skip), since repair after the detailed route needed
# about 2,400 diodes and the route that followed refused its guides (DRT-0352).
#
# Antennas come before timing. A timing repair before the antenna repair saw clock nets that
# the antenna repair's reroute then laid anew: on clean rebuild 4 the first route ran the
# upper nets of the write_clk register tree far round (0.34 to 0.89 pF each, 10.39 ns of
# clock latency at u_buffer_write/write_data[240] against 4.88 ns at its launch, hold
# -4.43 ns), the hold repair put chains of up to 11 delay cells on the SRAM write paths, and
# after the diodes' reroute that clock was early again and setup read -2.16 ns. The timing
# repair gets a session of its own, because in this one repair_design stopped on EST-0104
# (inconsistent parasitics state) after the antenna repair, even after a new full route
# (clean rebuild 5 and trial t6b).
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
if {![info exists ::env(ROUTE_ANTENNA_ITERATIONS)]} {
  utl::error FLW 970 "route_diodes: ROUTE_ANTENNA_ITERATIONS is not set"
}
set antenna_rounds $::env(ROUTE_ANTENNA_ITERATIONS)
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source [file join [file dirname [info script]] route_setup.tcl]

if {$antenna_rounds > 0} {
  route_global_full $::env(REPORTS_DIR)/congestion_first.rpt
  route_global_report "first route"
  set before [route_global_diodes]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations $antenna_rounds -allow_congestion
  set after [route_global_diodes]
  check_placement -verbose
  puts "route_global: [expr {$after - $before}] antenna diodes placed on the global route"
  estimate_parasitics -global_routing
  route_global_report "after antenna repair"
} else {
  puts "route_global: antenna repair skipped (ROUTE_ANTENNA_ITERATIONS is 0)"
}
orfs_write_db $::env(RESULTS_DIR)/5_0_grt_diodes.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_grt_diodes.sdc
