set ::macro_block [ord::get_db_block]
set ::macro_dbu [$::macro_block getDbUnitsPerMicron]

proc macro_pin_spot {iterm} {
  global macro_dbu
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set clearance [expr {2 * $macro_dbu}]
  lassign [$iterm getAvgXY] found x y
  set edges [list \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -real $edges] 0]
  switch $side {
    left { set x [expr {[$box xMin] - $clearance - ($halo eq "NULL" ? 0 : [$halo xMin])}] }
    right { set x [expr {[$box xMax] + $clearance + ($halo eq "NULL" ? 0 : [$halo xMax])}] }
    bottom { set y [expr {[$box yMin] - $clearance - ($halo eq "NULL" ? 0 : [$halo yMin])}] }
    top { set y [expr {[$box yMax] + $clearance + ($halo eq "NULL" ? 0 : [$halo yMax])}] }
  }
  return [list [expr {double($x) / $macro_dbu}] [expr {double($y) / $macro_dbu}]]
}

proc middle {spots} {
  set sum_x 0.0
  set sum_y 0.0
  foreach spot $spots {
    set sum_x [expr {$sum_x + [lindex $spot 0]}]
    set sum_y [expr {$sum_y + [lindex $spot 1]}]
  }
  return [list [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]]
}

proc clock_net_of {pin_name} {
  lappend ::macro_branch_nets [[[ord::get_db_block] findITerm $pin_name] getNet]
}

# trunk, column and leaf buffers for one group of macro clock pins
proc macro_branch {branch column_span} {
  global macro_block
  set pins {}
  foreach entry $::clock_macro_pins {
    lassign $entry name inst_name pin_name
    if {$name eq $branch} {
      lappend pins [list $inst_name/$pin_name [macro_pin_spot [[$macro_block findInst $inst_name] findITerm $pin_name]]]
    }
  }

  # trunk
  set spots [lmap pin $pins {lindex $pin 1}]
  set trunk [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap pin $pins {get_pins [lindex $pin 0]}] \
    -location [middle $spots] -buffer_name clock_${branch}_trunk -net_name clock_${branch}_trunk]
  set ::macro_branch_trunk($branch) [get_full_name $trunk]
  clock_net_of [lindex $pins 0 0]

  # columns of pins no wider than column_span, each on a buffer of its own where it has more than one pin
  set columns {}
  set column {}
  foreach pin [lsort -real -index {1 0} $pins] {
    if {[llength $column] && [lindex $pin 1 0] - [lindex $column 0 1 0] > $column_span} {
      lappend columns $column
      set column {}
    }
    lappend column $pin
  }
  lappend columns $column
  set index 0
  foreach column $columns {
    if {[llength $column] > 1} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap pin $column {get_pins [lindex $pin 0]}] \
        -location [middle [lmap pin $column {lindex $pin 1}]] \
        -buffer_name clock_${branch}_column_$index -net_name clock_${branch}_column_$index
      clock_net_of [lindex $column 0 0]
    }
    incr index
  }

  # leaves
  set index 0
  foreach pin $pins {
    lassign $pin name spot
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name] -location $spot \
      -buffer_name clock_${branch}_leaf_$index -net_name clock_${branch}_leaf_$index
    clock_net_of $name
    incr index
  }
  puts "clock_tree: $branch branch, [llength $pins] pins in [llength $columns] columns"
}

# macro clock pins back on their nets
# Pins go back on their nets by odb, which the parasitics estimate must see again before any
# insert_buffer (EST-0104 otherwise).
foreach entry $::clock_macro_pins {
  lassign $entry name inst_name pin_name net_name
  [[$::macro_block findInst $inst_name] findITerm $pin_name] connect [$::macro_block findNet $net_name]
}
estimate_parasitics -placement

# root buffer at the clock port
# The tree builder puts its root buffer at the middle of its sinks, 900 um from the port,
# whose driving cell then gave 1.1 ns of slew at the slow corner to every branch.
set ::macro_branch_nets {}
set port [$::macro_block findBTerm clk]
lassign [$port getFirstPinLocation] found x y
set core [$::macro_block getCoreArea]
set x [expr {double(min(max($x, [$core xMin]), [$core xMax])) / $::macro_dbu}]
set y [expr {double(min(max($y, [$core yMin]), [$core yMax])) / $::macro_dbu}]
set root [insert_buffer -net clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
  -buffer_name clock_root -net_name clock_root]
lappend ::macro_branch_nets [[[$::macro_block findInst [get_full_name $root]] findITerm X] getNet]

# macro branches
# A leaf buffer stands just outside the macro beside each pin, so that no long wire ends at
# a macro clock pin. The SRAM branches start at the output of their clock gate, ahead of the
# gated registers' tree. The tile branch starts at the root and is moved to its tap below.
macro_branch tile 200
macro_branch sram_write 200
macro_branch sram_read 200

# tile branch tap
# The tiles' registers should see about the mean clock arrival of the top's registers: flat
# timing has little setup margin on top-to-tile paths and a few tens of ps of hold at the fast
# corner from row_distribution to the tiles' row_input. The tile trunk is therefore moved from
# the root to the net of the tree's upper levels whose arrival, with the branch below it and the
# tile's own latency from its Liberty view, comes closest to that mean at the slow corner.
proc tile_inside_latency {} {
  foreach file $::env(SLOW_LIB_FILES) {
    set stream [open $file r]
    set text [read $stream]
    close $stream
    if {![regexp {cell\s*\(\s*"?eg_tile"?\s*\)} $text]} {
      continue
    }
    set sum 0.0
    foreach side {min max} {
      if {![regexp "timing_type\\s*:\\s*${side}_clock_tree_path;\\s*cell_rise\\s*\\(scalar\\)\\s*\\S\\s*values\\s*\\(\"(\[0-9.\]+)\"" \
        $text match value]} {
        utl::error FLW 873 "clock_tree: no $side clock tree path in $file"
      }
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / 2}]
  }
  utl::error FLW 874 "clock_tree: no Liberty view of eg_tile among SLOW_LIB_FILES"
}

proc rise_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# nets below the root that drive only clock buffers and gates
proc tap_candidates {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_* [$inst getName]] || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set below [[$inst findITerm X] getNet]
    if {$below eq "NULL"} {
      continue
    }
    set inner 1
    foreach load [$below getITerms] {
      if {[$load isInputSignal] && ![string match *clkbuf_* [[[$load getInst] getMaster] getName]] \
        && ![string match *dlclkp_* [[[$load getInst] getMaster] getName]]} {
        set inner 0
      }
    }
    if {$inner} {
      lappend found {*}[tap_candidates $below]
    }
  }
  return $found
}

estimate_parasitics -placement
set trunk [$::macro_block findInst $::macro_branch_trunk(tile)]
set trunk_input [$trunk findITerm A]
set leaves {}
foreach entry $::clock_macro_pins {
  lassign $entry name inst_name pin_name
  if {$name eq "tile"} {
    lappend leaves [rise_arrival $inst_name/$pin_name]
  }
}
set branch_delay [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves] - [rise_arrival $::macro_branch_trunk(tile)/A]}]
set inside [tile_inside_latency]
set target [top_register_mean]
set best ""
foreach net [tap_candidates [$trunk_input getNet]] {
  set driver [$net getFirstOutput]
  set arrival [expr {$driver eq "NULL" ? 0.0 : [rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
  set miss [expr {abs($arrival + $branch_delay + $inside - $target)}]
  if {$best eq "" || $miss < [lindex $best 1]} {
    set best [list $net $miss $arrival]
  }
}
lassign $best tap_net miss tap_arrival
if {$tap_net ne [$trunk_input getNet]} {
  $trunk_input disconnect
  $trunk_input connect $tap_net
  estimate_parasitics -placement
}
puts [format "clock_tree: tile trunk on %s at %.3f ns, tile registers about %.3f ns against %.3f ns for the top's (slow corner)" \
  [$tap_net getName] $tap_arrival [expr {$tap_arrival + $branch_delay + $inside}] $target]

# new clock nets
# They get no non-default rule, since the global router stopped on clock nets that carried
# the tree's rule during repair (GRT-0183).
foreach net $::macro_branch_nets {
  $net setSigType CLOCK
  $net setNonDefaultRule NULL
}

# legalize, then repair
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
