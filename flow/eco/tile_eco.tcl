utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROZEN_DIR)/6_final.odb
read_sdc $::env(ECO_FROZEN_DIR)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 901 "eco: net $name is not in the design"
  }
  return $net
}

proc is_diode {inst} {
  return [string match "*__diode_*" [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {__(s?e?df|s?dlclkp|dl)} [[$inst getMaster] getName]]
}

proc net_loaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# frozen state
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
puts "eco: frozen tile with [dict size $before] cells, setup [format %.3f [worst_slack -max]] ns before parasitics"

remove_fillers

# old drivers and register pins off their nets
source $::env(ECO_PATCH)
set sweep {}
foreach name $eco_driven {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sweep [$iterm getInst]
      $iterm disconnect
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL" && ![net_loaded $old]} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
      lappend sweep [$driver getInst]
    }
  }
}

# dead gates
# A gate is removed once none of its outputs has a load left, diodes aside, and the
# drivers of its inputs are then tried in turn. Registers stay, since the scan chain reads
# them, and so do the drivers of nets that the new cells will read.
set patch_nets {}
foreach cell $eco_cells {
  foreach {pin net_name} [lindex $cell 2] {
    dict set patch_nets $net_name 1
  }
}
set removed {}
while {[llength $sweep] > 0} {
  set inst [lindex $sweep 0]
  set sweep [lrange $sweep 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || [is_register $inst]} {
    continue
  }
  set live 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[net_loaded $net] || [dict exists $patch_nets [$net getName]]} {
        set live 1
      }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$live} {
    continue
  }
  foreach net $outputs {
    foreach iterm [$net getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {![net_loaded $net]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend sweep [$driver getInst]
      }
    }
  }
}

# The incremental route starts before the new nets exist, so that it routes them, and
# after the sweep, because it stopped on a segmentation fault in its update when nets were
# destroyed while it ran.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# new cells
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 902 "eco: cell $master_name is not in the library"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 903 "eco: cell $name ($master_name) has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
}
foreach entry $eco_reconnect {
  lassign $entry inst_name pin net_name
  [[$block findInst $inst_name] findITerm $pin] connect [find_net $net_name]
}
global_connect
puts "eco: [llength $eco_changed] changed points, [llength $added] cells added, [llength $removed] removed"

# placement of the new cells
# Each new cell starts at the mean place of the pins that it connects, new cells' pins
# included, so a few passes pull a chain of new cells between its fixed ends.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set place {}
foreach inst $added {
  dict set place [$inst getName] $center
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $place [$neighbour getName]]} {
          lassign [dict get $place [$neighbour getName]] px py
        } else {
          lassign [$neighbour getLocation] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
  }
}

# The global placer then spreads the new cells from there into the free sites around,
# with every frozen cell locked. New cells left at their mean places formed a block at full
# density (858 detailed-route violations after eight rounds); placed on the free sites of
# the removed gates nearest to them, the 3x5 compare was strewn over the whole tile
# (x 5 to 345 um, y 11 to 691 um), and its routed path missed setup by 0.106 ns through four
# repeaters.
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -overflow 0.1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set spread {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend spread [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set xs [lsort -real [lmap point $spread {lindex $point 0}]]
set ys [lsort -real [lmap point $spread {lindex $point 1}]]
set tenth [expr {[llength $xs] / 10}]
puts [format "eco: new cells placed in x %.0f to %.0f um, y %.0f to %.0f um (10th to 90th percentile)" \
  [lindex $xs $tenth] [lindex $xs end-$tenth] [lindex $ys $tenth] [lindex $ys end-$tenth]]

# long nets from frozen drivers
# A frozen register that drives new gates far away gets a buf_4 beside it for those gates.
# Repair would upsize the register instead, which the legalizer then moves, and without
# either, three nets of about 420 um from an sdfrbp_1 broke the slew and capacitance limits.
# At 150 um, the net from u_ownership/west_above[24] to loads 123 um away was routed long
# enough that sign-off read 120.9 fF at the register (at most 115.4) and 1.57 ns of slew at
# its loads (at most 1.5), which the estimates before the route did not show; hence 100 um.
set buffer_distance [expr {[info exists ::env(ECO_BUFFER_DISTANCE)] ? $::env(ECO_BUFFER_DISTANCE) : 100}]
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set buffered 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $before [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $added_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set far 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $buffer_distance * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  incr buffered
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] eco_buffer_$buffered]
  set output [odb::dbNet_create $block eco_buffer_net_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added $buffer
}
global_connect
puts "eco: $buffered nets from frozen drivers buffered at the driver"

# repair of the new logic
# Frozen cells and the nets that no new cell touches are held, so that repair sizes and
# buffers only the new logic. Every net gets estimated parasitics: with the frozen tile's
# extracted ones read over them, the nets from frozen registers to the new compare kept the
# wires of the old compare, and after the route four pins broke the slew limit and one
# register output the capacitance limit (120.9 fF against 115.4).
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
# Frozen loads of new nets stay free, because repair can only buffer a net when it may
# reconnect the loads (RSZ-3006 on owned_valid otherwise).
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set load 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $new_nets [[$iterm getNet] getName]]} {
      set load 1
    }
  }
  if {!$load} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
puts "eco: patched, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}

# Frozen cells that repair resized get their own masters back, since the legalizer then
# moved 15 frozen registers that drive the new compare. The new cells keep their sizes and
# buffers.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    set master_name [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master_name} {
      $inst swapMaster [$db findMaster $master_name]
      incr restored
    }
  }
}
puts "eco: repaired, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns, $restored frozen cells given their masters back"

# legalization with every frozen cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again
proc changed_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::before_pins $name] || [dict get $::before_pins $name] ne [net_pins $net]} {
      lappend names $name
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key [$inst getName]
      if {![dict exists $::before $key] ||
          [dict get $::before $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc route_again {names} {
  foreach name $names {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a pin taken off and put back marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

set rerouted [changed_nets]
route_again $rerouted
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antenna rounds
# Rerouted nets can break the antenna rule again, so diodes are laid and the route is run
# again, up to ECO_ANTENNA_ROUNDS times.
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log]
  puts "eco: antenna round $round, $violations nets over the rule"
  if {$violations == 0 || ![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1]} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# every net with two pins or more must have wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 904 "eco: [llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set rerouted [lsort -unique [concat $rerouted [changed_nets]]]
set final {}
foreach inst [$block getInsts] {
  dict set final [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set cells {}
foreach name [dict keys $final] {
  if {[string match "FILLER*" $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    dict lappend cells added $name
    continue
  }
  lassign [dict get $before $name] master location
  lassign [dict get $final $name] final_master final_location
  if {$master ne $final_master} {
    dict lappend cells resized $name
  } elseif {$location ne $final_location} {
    dict lappend cells moved $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $final $name] && ![string match "FILLER*" $name]} {
    dict lappend cells removed $name
  }
}
set counts {}
set stream [open $::env(REPORTS_DIR)/5_4_eco_cells.txt w]
foreach kind {added removed resized moved} {
  set names [expr {[dict exists $cells $kind] ? [dict get $cells $kind] : {}}]
  lappend counts "$kind [llength $names]"
  foreach name $names {
    puts $stream "$kind $name"
  }
}
close $stream
puts "eco: cells [join $counts {, }], nets rerouted [llength $rerouted]"
set stream [open $::env(REPORTS_DIR)/5_4_eco_nets.txt w]
puts $stream [join $rerouted "\n"]
close $stream

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_FROZEN_DIR)/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
