set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set top $::env(FLAT_TOP)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
file mkdir $reports

proc fail {text} {
  puts "flat_timing: FAIL $::mode $::corner, $text"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} { fail "$path not found" }
  return $path
}

# Reads a command's report and warnings into a file and returns the warnings.
proc captured {file script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set stream [open $file a]
  puts -nonewline $stream $text
  close $stream
  if {$code} { fail "[lindex [split $result \n] 0]" }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc spef_design {path} {
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> name]} {
      close $stream
      return $name
    }
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  fail "$path has no *DESIGN line"
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

set log $reports/read.log
file delete $log

# libraries
# The first Liberty file holds the standard cells, the others the macros.
set liberties $::env(FLAT_LIBERTY)
captured $log [list read_liberty [need [lindex $liberties 0]]]
set cell_libraries [lmap library [get_libs *] { get_name $library }]
foreach liberty [lrange $liberties 1 end] {
  captured $log [list read_liberty [need $liberty]]
}
set macro_cells {}
foreach library [get_libs *] {
  if {[get_name $library] in $cell_libraries} continue
  foreach cell [get_lib_cells [get_name $library]/*] { lappend macro_cells [get_name $cell] }
}

# netlists
captured $log [list read_verilog [need $::env(FLAT_TOP_NETLIST)]]
foreach {module netlist spef} $::env(FLAT_BLOCKS) {
  captured $log [list read_verilog [need $netlist]]
}
set warnings [captured $log [list link_design -no_black_boxes $top]]
if {[llength $warnings] || [get_cells -quiet *] eq ""} {
  fail "link of $top: [lindex [concat $warnings {{no instance}}] 0]"
}

# block instances
set blocks {}
foreach {module netlist spef} $::env(FLAT_BLOCKS) {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $module" *]
  if {$instances eq ""} { fail "$top holds no instance of $module" }
  foreach instance $instances {
    dict set blocks [get_full_name $instance] [list $module $spef]
  }
}
puts "flat_timing: $mode $corner, [llength [sta::network_leaf_instances]] cells, blocks [dict keys $blocks]"

# parasitics
# Each file must be the extraction of the design that it annotates, and every net it names must exist.
set top_spef [need $::env(FLAT_TOP_SPEF)]
if {[spef_design $top_spef] ne $top} { fail "$top_spef is the extraction of [spef_design $top_spef], not $top" }
set warnings [captured $log [list read_spef $top_spef]]
dict for {instance entry} $blocks {
  lassign $entry module spef
  need $spef
  if {[spef_design $spef] ne $module} { fail "$spef is the extraction of [spef_design $spef], not $module ($instance)" }
  lappend warnings {*}[captured $log [list read_spef -path $instance $spef]]
}
if {[llength $warnings]} {
  fail "[llength $warnings] warnings in read_spef, first: [lindex $warnings 0]"
}

# annotation
# Drivers without a net or without a load have no parasitics and are not counted.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set stream [open $reports/annotation.rpt]
set unannotated {}
set dangling 0
while {[gets $stream line] >= 0} {
  if {![string match " *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} { fail "annotation.rpt names [string trim $line], which is not a pin" }
  set net [$pin net]
  if {$net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] < 2 && [get_ports -quiet -of_objects $net] eq "")} {
    incr dangling
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
close $stream
if {[llength $unannotated]} {
  fail "[llength $unannotated] connected drivers have no parasitics, first [lindex $unannotated 0]"
}
puts "flat_timing: $mode $corner, every connected driver annotated ($dangling drivers without load)"

# constraints
# The port references of the top's constraints are registers near the mean clock arrival
# of the top's own registers, as in the top's sign-off where blocks and macros are
# abstracts. The clock arrival procedures of the sign-off SDC library are therefore given
# only those registers here.
namespace eval ::flat {
  variable scope ""
  variable register_queries 0
}
proc ::flat::counted {pin} {
  variable scope
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {[get_property $instance ref_name] in $::macro_cells} { return 0 }
  if {$scope ne ""} { return [string match "$scope/*" $name] }
  foreach block [dict keys $::blocks] {
    if {[string match "$block/*" $name]} { return 0 }
  }
  return 1
}
# The procedures call sta::all_registers from inside ::clock_arrival, where Tcl looks in
# ::clock_arrival::sta before ::sta.
namespace eval ::clock_arrival::sta {}
proc ::clock_arrival::sta::all_registers {args} {
  incr ::flat::register_queries
  lmap pin [::sta::all_registers {*}$args] { if {![::flat::counted $pin]} continue; set pin }
}

set ::clock_tree_built 1
set sdc [need $::env(FLAT_SDC)]
set warnings [captured $reports/sdc.log [list read_sdc $sdc]]
if {[llength $warnings]} { fail "[llength $warnings] warnings in $sdc, first: [lindex $warnings 0]" }
if {[info procs ::at_mean_arrival] ne "" && $::flat::register_queries == 0} {
  fail "the clock arrival procedures asked for no registers, so the port references can't be held to the top's registers"
}
set_propagated_clock [all_clocks]

# the power run reads the design up to here
if {[info exists ::env(FLAT_LOAD_ONLY)]} return

# endpoints
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set stream [open $reports/unconstrained.rpt]
set unconstrained [lsearch -all -inline -regexp [split [read $stream] \n] {^\s+\S}]
close $stream
set endpoints [sta::endpoint_count]
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] of $endpoints endpoints unconstrained, first [string trim [lindex $unconstrained 0]]"
}

# whole design
set fields {slew cap input_pins fanout}
report_checks -path_delay max -group_path_count $path_count -fields $fields -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields $fields -digits 3 > $reports/hold.rpt
set summary [open $reports/summary.tsv w]
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    puts $summary "${label}_wns\tnone"
    puts $summary "${label}_worst\tnone"
  } else {
    puts $summary "${label}_wns\t[ns [expr {min($worst, 0.0)}]]"
    puts $summary "${label}_worst\t[ns $worst]"
  }
  puts $summary "${label}_tns\t[ns [sta::total_negative_slack_cmd $side]]"
  puts $summary "${label}_violations\t[sta::endpoint_violation_count $side]"
}
puts $summary "endpoints\t$endpoints"

# mean clock arrival of each block, by clock
# Measured before the path searches, because the measurement updates timing and would
# delete the path ends that are being read.
foreach block [dict keys $blocks] {
  set ::flat::scope $block
  foreach clock [all_clocks] {
    set block_latency($block,[get_name $clock]) [mean_clock_arrival [get_name $clock]]
  }
  set ::flat::scope ""
}

proc block_of {pin} {
  set name [get_full_name $pin]
  foreach block [dict keys $::blocks] {
    if {[string match "$block/*" $name]} { return $block }
  }
  return ""
}

# crossings
set block_inputs {}
set block_outputs {}
dict for {block entry} $blocks {
  foreach pin [get_pins -quiet $block/*] {
    if {[get_property $pin direction] eq "input"} { lappend block_inputs $pin } else { lappend block_outputs $pin }
  }
}
set top_registers {}
set block_registers {}
foreach cell [all_registers] {
  if {[block_of $cell] eq ""} { lappend top_registers $cell } else { lappend block_registers $cell }
}

# budgets
# Each crossing path is split where it enters or leaves a block. The time there, from the
# launch edge and less the block's mean clock arrival, is held to that block's port
# budget: an input by its input delay, an output by the period less its output delay.
# The time is taken at the last cell pin before the port or the first one after it.
set budgets [expr {[info exists ::env(FLAT_BUDGETS)] ? $::env(FLAT_BUDGETS) : {}}]
set budget_rows {}

proc split_at_blocks {side end} {
  set clock [get_property $end startpoint_clock]
  if {$clock in {NULL {}}} return
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set previous ""
  set previous_block ""
  foreach point [get_property $end points] {
    set block [block_of [get_property $point pin]]
    if {$previous ne "" && $block ne $previous_block} {
      foreach {crossed direction at} [list $previous_block output $previous $block input $point] {
        if {$crossed ne ""} { hold_to_budget $side $end $crossed $direction $at $clock_name $period }
      }
    }
    set previous $point
    set previous_block $block
  }
}

proc hold_to_budget {side end block direction point clock period} {
  set net [[get_property $point pin] net]
  set port [expr {$net eq "NULL" ? "" : [get_name $net]}]
  if {$port eq "" || [get_pins -quiet $block/$port] eq ""} return
  set time [expr {[get_property $point arrival] - $::block_latency($block,$clock)}]
  set module [lindex [dict get $::blocks $block] 0]
  foreach budget $::budgets {
    lassign $budget budget_module pattern budget_direction low high
    if {$budget_module ne $module || $budget_direction ne $direction || ![string match $pattern $port]} continue
    if {$direction eq "input"} {
      set limit [expr {$side eq "max" ? $high : $low}]
    } else {
      set limit [expr {$side eq "max" ? $period - $high : -$low}]
    }
    set over [expr {$side eq "max" ? $time - $limit : $limit - $time}]
    set key [list $block $pattern $direction $side]
    if {![dict exists $::budget_rows $key] || $over > [lindex [dict get $::budget_rows $key] 0]} {
      dict set ::budget_rows $key [list $over $time $limit $port \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    return
  }
}

# Reports the worst path of one kind of crossing and splits every path at the blocks.
# Path ends are used before the next search, which deletes them.
proc crossing {label filter args} {
  foreach {side check} {max setup min hold} {
    set kept {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
      set from [block_of [get_property $end startpoint]]
      set to [block_of [get_property $end endpoint]]
      if {[$filter $from $to]} { lappend kept [list [get_property $end slack] $end] }
    }
    if {![llength $kept]} {
      puts $::summary "crossing\t$label\t$check\tnone"
      continue
    }
    set worst [lindex [lsort -real -index 0 $kept] 0 1]
    puts $::summary [join [list crossing $label $check [format %.3f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] [llength $kept]] \t]
    set stream [open $::reports/crossings.rpt a]
    puts $stream "$label, $check, the worst of [llength $kept] endpoints"
    close $stream
    sta::redirect_file_append_begin $::reports/crossings.rpt
    sta::report_path_end $worst
    sta::redirect_file_end
    foreach pair $kept { split_at_blocks $side [lindex $pair 1] }
  }
}

proc into_block {from to} { expr {$from eq "" && $to ne ""} }
proc out_of_block {from to} { expr {$from ne "" && $to eq ""} }
proc between_blocks {from to} { expr {$from ne "" && $to ne "" && $from ne $to} }

file delete $reports/crossings.rpt
# A search through an output pin and then an input pin on the same net finds nothing, so
# the exchange is searched from the blocks' registers instead.
crossing top_to_block into_block -from [concat [all_inputs] $top_registers] -through $block_inputs
crossing block_to_top out_of_block -through $block_outputs -to [concat [all_outputs] $top_registers]
crossing block_to_block between_blocks -from $block_registers -through $block_inputs

dict for {key row} $budget_rows {
  lassign $key block pattern direction side
  lassign $row over time limit port start end
  puts $summary [join [list budget $block $pattern $direction $side [format %.3f $time] [format %.3f $limit] $port $start $end] \t]
}
close $summary
puts "flat_timing: $mode $corner, done"
