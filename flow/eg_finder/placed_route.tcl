source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] layer_adjustments.tcl]

# The router stops on the first overflow without -allow_congestion, and the report of
# the congested gcells is then lost, so the overflow is counted here instead.
# The router leaves the report of an earlier run in place when it finds no congestion, so
# that report goes first.
set report $::env(REPORTS_DIR)/3_grt_congestion.rpt
file delete -force $report
global_route -congestion_report_file $report -allow_congestion -verbose
set overflow 0
set gcells 0
if {[file exists $report]} {
  set stream [open $report r]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $stream]] {
    incr overflow $count
    incr gcells
  }
  close $stream
}
puts "grt: overflow $overflow in $gcells congested gcells"

estimate_parasitics -global_routing
# worst_slack and total_negative_slack give the library's units, the sta:: commands seconds
puts "timing: setup WNS [format %.3f [worst_slack -max]] ns, TNS [format %.2f [total_negative_slack -max]] ns"
puts "timing: hold WNS [format %.3f [worst_slack -min]] ns, TNS [format %.2f [total_negative_slack -min]] ns"
report_checks -path_delay max -corner slow -fields {fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

if {$overflow} {
  utl::error FLW 970 "grt: global route overflowed by $overflow, see $report"
}
orfs_write_db $::env(RESULTS_DIR)/3_grt.odb
