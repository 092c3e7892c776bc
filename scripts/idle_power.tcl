set ::env(FLAT_LOAD_ONLY) 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

set vcd $::env(IDLE_VCD)
set scope $::env(IDLE_SCOPE)
set minimum_coverage $::env(IDLE_COVERAGE)

# activity
need $vcd
set warnings [captured $reports/vcd.log [list read_vcd -scope $scope $vcd]]
if {[llength $warnings]} { fail "[llength $warnings] warnings in read_vcd, first: [lindex $warnings 0]" }
report_activity_annotation > $reports/activity.rpt
report_activity_annotation -report_unannotated > $reports/unannotated.rpt
set counts {}
set stream [open $reports/activity.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} { dict set counts $source $count }
}
close $stream
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
set from_vcd [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
if {$pins == 0} { fail "activity.rpt counts no pins" }
set coverage [expr {double($from_vcd) / $pins}]
puts "idle_power: $from_vcd of $pins pins annotated from $vcd"
if {$coverage < $minimum_coverage} {
  fail [format "only %.1f%% of the pins are annotated from the VCD, %.1f%% needed, see %s" \
    [expr {100 * $coverage}] [expr {100 * $minimum_coverage}] $reports/unannotated.rpt]
}

# power
report_power -digits 6 > $reports/power.rpt
set scene [sta::cmd_scene]
set total 0.0
set macros 0.0
set macro_count 0
foreach instance [sta::network_leaf_instances] {
  set power [lindex [sta::instance_power $instance $scene] 3]
  set total [expr {$total + $power}]
  if {[get_property $instance ref_name] in $macro_cells} {
    set macros [expr {$macros + $power}]
    incr macro_count
  }
}

set summary [open $reports/summary.tsv w]
puts $summary "pins\t$pins"
puts $summary "annotated\t$from_vcd"
puts $summary "total_w\t$total"
puts $summary "macros_w\t$macros"
puts $summary "macro_count\t$macro_count"
close $summary
puts "idle_power: done"
