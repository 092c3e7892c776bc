# ECO stage of the top, on the routed and filled database (5_3_fillcell.odb): timing and
# electrical repair at extracted parasitics, and a fresh route of the nets that the
# detailed router left with violations. This part repairs and lays the guides, and writes
# 5_4_eco_guided.odb; eco_route.tcl, started from here in a session of its own, routes it
# and writes 5_route.odb, which the finish stage reads. The parasitics come from
# eco_extract.tcl, run before on the same database.
#
# A round, as it runs here:
#   1. read the extracted parasitics by corner, so that repair sees the routed wires;
#   2. remove the fill, start an incremental global route, repair design rules, setup and
#      hold;
#   3. legalize with every unchanged cell locked, so that only new and resized cells move;
#   4. take the wires off every net whose pins were added, moved, resized or swapped, and
#      off every net that the detailed router's last report names, and mark those nets
#      for the incremental global route, which lays new guides for them;
#   5. end the incremental route; then, in eco_route.tcl, route in detail, repair antennas
#      and fill.
utl::set_metrics_stage "eco__{}"
set eco_dir [file dirname [file normalize [info script]]]
set eco_route_script [file join $eco_dir eco_route.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::eco_block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_access_nets.txt

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
}

# The function constraints hold the scan enable at 0, and repair_design of the place stage
# buffers its net only because scan_enable_free.tcl lifts the constant there. Here the
# enable is left free as well, so that shift paths get hold repair; their setup is then held
# to the function period, which is tighter than shift's 40 ns. A port net still driving more
# than a few loads (a database placed before that hook, where the port drove 166 loads at a
# slew of 20 ns) gets a port buffer, which repair_design then builds into a tree.
unset_case_analysis [get_ports scan_en]

# the nets that the detailed router's last report names, supplies left out
proc eco_violation_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 991 "eco: detailed-route report $report is missing"
  }
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      set net [$::eco_block findNet [string map {"\\" ""} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 992 "eco: net $name of $report is not in the design"
    }
    if {![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

puts "eco before: setup [format %.3f [worst_slack -max]] ns,\
  hold [format %.3f [worst_slack -min]] ns, tns [format %.3f [total_negative_slack -max]] ns,\
  slew misses [sta::max_slew_violation_count], cap misses [sta::max_capacitance_violation_count]"
set violation_nets [eco_violation_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "eco: [llength $violation_nets] nets named by the detailed route's report: $violation_nets"

# pin wires along the SRAM edges are routed again across the edge (sram_edges.tcl)
source [file join $eco_dir sram_edges.tcl]
foreach name [sram_edge_blockages] {
  if {[lsearch -exact $violation_nets $name] < 0} {
    lappend violation_nets $name
  }
}

remove_fillers
# Each cell's master and place, and each net's pins, before the repair. Repair also swaps
# pins and moves loads between nets of unchanged cells, so nets are compared by their pins.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach inst [$::eco_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$::eco_block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# The scan enable's port buffer goes in after the snapshot, so that it is legalized with the
# new cells; put in before it, it was locked off the site grid (DPL-0033, rebuild 4's route
# bounded to 12 rounds).
set scan_enable [$::eco_block findNet scan_en]
set loads [llength [$scan_enable getITerms]]
if {$loads > 4} {
  set port_box [[$::eco_block findBTerm scan_en] getBBox]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set core [$::eco_block getCoreArea]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  insert_buffer -net scan_en -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
  puts "eco: scan_en port buffered at $x $y um, $loads loads"
} else {
  puts "eco: scan_en port drives $loads loads, no port buffer"
}

# ECO_REPAIR chooses the repair. all (the default) repairs design rules, setup and hold;
# timing takes the delay cells off the paths that miss setup and then repairs hold; hold
# repairs hold only; none leaves the repair out, so that the stage only routes again the nets
# named above and those along the SRAM edges.
#
# On rebuild 2's database the full repair changed 257 cells and 796 nets, and the route after
# it kept 296 violations after 14 rounds (ECO trial e10), against 30 with no repair (e11);
# setup repair by sizing alone stopped on RSZ-0074 (e13). So timing was the default until
# rebuild 6, whose route stage repairs after its antenna diodes on a route without the write_clk
# detour. On rebuild 6's route database the full repair changed 214 cells and 630 nets, its
# route ended with 11 violations as timing's did, and sign-off read no setup miss (timing:
# -0.292 ns) and 252 slew misses at the slow corner (timing: 1,052; trials e6a and e6b).
#
# The route stage of rebuild 4 repaired hold on a global route where the write_clk tree went
# far round (-4.4 ns), and its chains of up to 11 delay cells on the SRAM write paths
# (u_buffer_write/hold4864 to hold5178) outlived the detour: setup -3.52 ns at placement
# parasitics on the route stage's database, +0.035 ns with the 204 delay cells on failing
# paths taken off, and hold +0.043 ns before and after. timing takes such cells off.
set repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "all"}]
# No gate cloning: with the unchanged cells locked, the legalizer put two clones of a nor2 in
# the link column 800 um away, on the nearest free sites (ECO trial e6, setup -8.8 ns at
# sign-off on the net that they then shared).
set ::env(SKIP_GATE_CLONING) 1

proc eco_setup_delay_cells {} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [string match sky130_fd_sc_hd__dlygate* [get_property $inst ref_name]]} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $cells]
}

# The delay cells go before the incremental route starts: taken off during it, the global
# router stopped on the merged nets (GRT-0703, ECO trial e14). Their nets are marked for it
# below with the rest.
if {$repair eq "timing"} {
  set delay_cells [eco_setup_delay_cells]
  # remove_buffers with no argument would take off every buffer, the clock tree too
  if {$delay_cells ne ""} {
    remove_buffers {*}$delay_cells
  }
  puts "eco: [llength $delay_cells] delay cells taken off paths that miss setup"
}
global_route -start_incremental
# A register clock pin over the clock slew limit (150 ps at the typical corner) gets a clock
# buffer of its own beside it. On rebuild 6 four were over, each at the end of a long tree
# net (u_buffer_read/sram_valid: 0.50 ns, on clknet_2_1_0_read_clk_regs with 1,375 um of
# wire). This session has the slow and fast corners, and over every register clock pin of
# rebuild 6 the slow corner's slew was 1.49 to 1.63 times the typical one's, so the limit
# here is 0.22 ns at the slow corner. ECO_CLOCK_PIN_SLEW sets it, 0 leaves this out.
# The buffers go in ahead of the repair, so that its hold repair sees their delay.
set clock_pin_slew [expr {[info exists ::env(ECO_CLOCK_PIN_SLEW)] ? $::env(ECO_CLOCK_PIN_SLEW) : 0.22}]
if {$clock_pin_slew > 0} {
  set count 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
    if {$slew > $clock_pin_slew} {
      lassign [$iterm getAvgXY] found x y
      # without names of its own the command crashed (signal 11 in makeNewInstName, trial e6b)
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list $pin] \
        -buffer_name eco_clock_buffer_$count -net_name eco_clock_net_$count \
        -location [list [expr {double($x) / [$::eco_block getDbUnitsPerMicron]}] \
                        [expr {double($y) / [$::eco_block getDbUnitsPerMicron]}]]
      puts [format "eco: clock buffer for %s (%.3f ns at the slow corner)" [get_full_name $pin] $slew]
      incr count
    }
  }
  puts "eco: $count register clock pins over [format %.2f $clock_pin_slew] ns of slew buffered"
}

switch -- $repair {
  all {
    repair_design_helper
    repair_timing_helper
  }
  timing {
    repair_timing_helper -hold
  }
  hold {
    repair_timing_helper -hold
  }
  none {
  }
  default {
    utl::error FLW 990 "eco: ECO_REPAIR is $repair, not timing, all, hold or none"
  }
}
puts "eco: repair $repair"

# unchanged cells stay where they are
set locked {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# new cells far from every cell on their nets, which the legalizer put on distant free sites
set dbu [$::eco_block getDbUnitsPerMicron]
set far {}
foreach inst [$::eco_block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] ox oy
        set distance [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
  }
  if {$nearest ne "" && $nearest > 100} {
    lappend far "[$inst getName] [format %.0f $nearest]"
  }
}
puts "eco: [llength $far] new cells more than 100 um from every cell on their nets: [lrange $far 0 9]"

# nets whose pins changed, were moved or resized lose their wires, and so do the nets
# with violations
set touched [dict create]
foreach net [$::eco_block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] ||
      [dict get $pins_before $name] ne [eco_net_pins $net])} {
    dict set touched $name 1
  }
}
set changed 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
# nets named in ECO_NETS_FILE, one a line, are routed again too
if {[info exists ::env(ECO_NETS_FILE)] && $::env(ECO_NETS_FILE) ne ""} {
  set stream [open $::env(ECO_NETS_FILE) r]
  foreach name [split [string trim [read $stream]] "\n"] {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 995 "eco: net $name of $::env(ECO_NETS_FILE) is not in the design"
    }
    lappend violation_nets $name
  }
  close $stream
  puts "eco: [llength $violation_nets] nets to route again, with those of $::env(ECO_NETS_FILE)"
}
foreach name $violation_nets {
  dict set touched $name 1
}

# The diodes of a net to be routed again go with its wires, and the antenna round lays those
# that the new route needs. The route stage puts up to 18 diodes on one SRAM input net, in the
# gaps between the SRAM rows, and on clean rebuild 2 the new nets of repair buffers on such nets
# kept 71 met4 shorts there with the SRAM rings after 16 route iterations (ECO trial e5).
set diodes {}
foreach name [dict keys $touched] {
  foreach iterm [[$::eco_block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend diodes $inst
    }
  }
}
foreach inst [lsort -unique $diodes] {
  odb::dbInst_destroy $inst
}
puts "eco: [llength [lsort -unique $diodes]] diodes taken off the nets to be routed again"

# repair_antennas names its next diode ANTENNA_ and the count of diodes plus one, so the
# diodes left are numbered again from 1; with gaps, the name of a new diode was taken, and
# repair_antennas stopped on a segmentation fault in the next session (ECO trials e6 and e9)
set kept {}
foreach inst [$::eco_block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    lappend kept $inst
  }
}
foreach prefix {eco_diode_ ANTENNA_} {
  set index 0
  foreach inst $kept {
    incr index
    if {![$inst rename $prefix$index]} {
      utl::error FLW 999 "eco: diode [$inst getName] cannot be renamed $prefix$index"
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$::eco_block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
# A net with violations but unchanged pins, or one changed before the incremental route
# started, is not marked for it, so one of its pins is taken off and put back, which marks it.
foreach name [dict keys $touched] {
  set net [$::eco_block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: $changed cells added, moved or resized; [dict size $touched] nets changed or named; wires taken off $rerouted"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# the enable stays free in these constraints, and eco_route.tcl holds it again
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_guided.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_guided.sdc

# The detailed route runs in sessions of its own, a new one after each stop on pins without
# access point (eco_route.tcl gives the reason), at most ECO_ROUTE_ATTEMPTS (default 5).
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 5}]
set ::env(ECO_ROUTE_ATTEMPTS) $attempts
# A session that fails after it wrote the routed database (repair_antennas stopped on a
# segmentation fault in trial e6) leaves that database, and the log says so.
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set ::env(ECO_ATTEMPT) $attempt
  if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $eco_route_script >@ stdout 2>@ stderr} message]} {
    if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
      utl::error FLW 998 "eco: route attempt $attempt failed: $message"
    }
    puts "eco: route attempt $attempt failed after writing the routed database ($message); 5_route.odb holds the route before antenna repair"
  }
  if {[file exists $::env(RESULTS_DIR)/5_route.odb]} {
    break
  }
}
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 996 "eco: no route after $attempts attempts"
}
