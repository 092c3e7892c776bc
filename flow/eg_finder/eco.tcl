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
#
# The stage runs ECO_ROUNDS rounds (3, default), each in sessions of its own. The repair of a
# round sees the nets that it adds or changes without wires (EST-0027), and the antenna round
# after its route lays diodes that no repair has seen: on rebuild 10's route database the
# first round alone (ECO trial e11b) left its new buffers at up to 2.6 ns of slew and the
# write clock gate's enable net with 11 more loads, most of them diodes (setup -0.085 ns at
# sign-off). So the next round starts from the first one's route (5_4_eco_round1.odb) with
# parasitics extracted from it, and its repair sees those wires. The clock changes of the
# second round (a clock gate clocked later, clock nets split) are checked and repaired by a
# third: on rebuild 14 the second round's later write clock gate left 94 hold misses at the
# fast corner, and its split 19 clock pins over the slew limit, with no round after it.
utl::set_metrics_stage "eco__{}"
set eco_dir [file dirname [file normalize [info script]]]
set eco_route_script [file join $eco_dir eco_route.tcl]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
if {$eco_round == 1} {
  set ::env(ECO_INPUT_DB) 5_3_fillcell.odb
  set ::env(ECO_INPUT_SDC) 5_1_grt.sdc
  set eco_spef 5_4_eco_before
  set eco_route_report $::env(REPORTS_DIR)/5_route_drc.rpt
} else {
  set previous 5_4_eco_round[expr {$eco_round - 1}]
  set ::env(ECO_INPUT_DB) $previous.odb
  set ::env(ECO_INPUT_SDC) $previous.sdc
  set eco_spef $previous
  set eco_route_report $::env(REPORTS_DIR)/${previous}_drc.rpt
}
puts "eco: round $eco_round of $eco_rounds, on $::env(ECO_INPUT_DB)"
# names of the cells and nets that a later round adds carry its number
set ::eco_tag [expr {$eco_round == 1 ? "" : "r${eco_round}_"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_DB) $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
set ::eco_block [ord::get_db_block]
file delete $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_access_nets.txt

# an instance or net by name, with or without the escapes of a bus index
proc eco_find_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::eco_block findInst [string map {"\\" ""} $name]]
  }
  return $inst
}
proc eco_find_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [$::eco_block findNet [string map {"\\" ""} $name]]
  }
  return $net
}

# The extracted parasitics only. Read over placement estimates (ECO trial e7h), the repair's
# new nets had wires and the buf_1 at 2.99 ns of slew on rebuild 7 went away, but every net of
# a resized cell lost its extracted wires for estimates too, and sign-off then read setup
# -0.095 ns at the write clock gate's enable (+0.010 ns without them, trial e7f).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${eco_spef}_$corner.spef
}

# The function constraints hold the scan enable at 0, and repair_design of the place stage
# buffers its net only because scan_enable_free.tcl lifts the constant there. Here the
# enable is left free as well, so that shift paths get hold repair; their setup is then held
# to the function period, which is tighter than shift's 40 ns. A port net still driving more
# than a few loads (a database placed before that hook, where the port drove 166 loads at a
# slew of 20 ns) gets a port buffer, which repair_design then builds into a tree.
unset_case_analysis [get_ports scan_en]

# the markers of the detailed router's last report: layer and box in database units, and
# their sources
proc eco_markers {report} {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set dbu [$::eco_block getDbUnitsPerMicron]
  set markers {}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [string trim $sources]]
  }
  if {[regexp -all {violation type:} $text] != [llength $markers]} {
    utl::error FLW 989 "eco: [regexp -all {violation type:} $text] markers in $report, [llength $markers] read"
  }
  return $markers
}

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
set violation_nets [eco_violation_nets $eco_route_report]
set route_markers [eco_markers $eco_route_report]
puts "eco: [llength $violation_nets] nets named by the detailed route's report: $violation_nets"
set report_nets $violation_nets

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

# The load-end buffers of the place stage (sink_buffers.tcl) on paths that miss setup go
# too, in every repair but none: on rebuild 9 the write clock gate's enable path carried
# three of them (0.75 ns at the slow corner), and sign-off read it at -0.029 ns after the
# repair. Their nets then end at the sink's own gate again; the ones on that path were
# inputs of an a21oi_4 and two nor2_2 in the link column, more than 250 um from their
# drivers at placement.
#
# Every failing path to an endpoint counts, not only its worst: on rebuild 10 the twenty
# link FIFOs' read pointers all reach the gate's enable, and with the worst path alone four
# buffers went and a fifth, on the next path, left the miss at -0.127 ns.
proc eco_setup_sink_buffers {} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max 0.0] {
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [string match *sink_buffer_* [get_full_name $inst]]} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $cells]
}
if {$repair ne "none"} {
  set sink_buffers [eco_setup_sink_buffers]
  # remove_buffers with no argument would take off every buffer, the clock tree too
  if {$sink_buffers ne ""} {
    remove_buffers {*}$sink_buffers
  }
  puts "eco: [llength $sink_buffers] load-end buffers taken off paths that miss setup: $sink_buffers"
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

# The scan enable's port buffer goes in after the snapshot, so that it is legalized with the
# new cells; put in before it, it was locked off the site grid (DPL-0033, rebuild 4's route
# bounded to 12 rounds). It also goes in after the incremental route has started: put in
# before, on rebuild 15, its input net got no guide and no wire, and sign-off found scan_en
# open between the port and the buffer.
set scan_enable [$::eco_block findNet scan_en]
set loads [llength [$scan_enable getITerms]]
if {$loads > 4} {
  set port_box [[$::eco_block findBTerm scan_en] getBBox]
  set dbu [$::eco_block getDbUnitsPerMicron]
  set core [$::eco_block getCoreArea]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  insert_buffer -net scan_en -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
    -buffer_name scan_en_port_buffer${::eco_tag} -net_name scan_en_buffered
  puts "eco: scan_en port buffered at $x $y um, $loads loads"
} else {
  puts "eco: scan_en port drives $loads loads, no port buffer"
}
# A register clock pin over the clock slew limit (150 ps at the typical corner) gets a clock
# buffer of its own beside it. On rebuild 6 four were over, each at the end of a long tree
# net (u_buffer_read/sram_valid: 0.50 ns, on clknet_2_1_0_read_clk_regs with 1,375 um of
# wire). This session has the slow and fast corners, and over every register clock pin of
# rebuild 6 the slow corner's slew was 1.49 to 1.63 times the typical one's, so the limit
# here is 0.20 ns at the slow corner, 150 ps over 1.5 with a margin: at 0.22 ns a pin read
# 0.220 ns in ECO trial e7h was left, and sign-off read it at 152 ps at the typical corner.
# ECO_CLOCK_PIN_SLEW sets it, 0 leaves this out.
# The buffers go in ahead of the repair, so that its hold repair sees their delay.
set clock_pin_slew [expr {[info exists ::env(ECO_CLOCK_PIN_SLEW)] ? $::env(ECO_CLOCK_PIN_SLEW) : 0.20}]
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
        -buffer_name eco_clock_buffer_${::eco_tag}$count -net_name eco_clock_net_${::eco_tag}$count \
        -location [list [expr {double($x) / [$::eco_block getDbUnitsPerMicron]}] \
                        [expr {double($y) / [$::eco_block getDbUnitsPerMicron]}]]
      puts [format "eco: clock buffer for %s (%.3f ns at the slow corner)" [get_full_name $pin] $slew]
      incr count
    }
  }
  puts "eco: $count register clock pins over [format %.2f $clock_pin_slew] ns of slew buffered"
}

# Clock gates clocked early against their enable. The write clock gate sits below the root,
# where its clock arrives at 1.6 ns at the slow corner, and its gated tree spreads over both
# SRAM rows, so that its 1,041 registers are clocked at 4.3 to 5.2 ns (median 4.8), about
# 0.6 ns before the ungated registers (5.4 ns) that launch its enable from the link FIFOs'
# read pointers. On clean rebuild 10 that enable missed setup by 0.051 ns at sign-off, with
# 11 logic stages and a buf_16 for 34 loads between them. A gate whose enable has less than
# ECO_GATE_SLACK (0.15 ns, default; 0 leaves this out) of setup slack gets a clkbuf_16
# beside its clock pin: the gate and its whole gated tree are then clocked one buffer stage
# later, which moves the gated registers towards the ungated ones. On rebuild 10's sign-off
# database, with sign-off's parasitics (an STA session, not a route), one clkbuf_16 took
# the gate's enable from -0.051 ns to +0.144 ns, and the worst setup elsewhere, the worst
# hold at the slow corner (+0.311 ns) and at the fast corner (+0.011 ns) stayed as they
# were. The buffer goes in ahead of the repair, so that hold repair sees the later clock.
set gate_slack_limit [expr {[info exists ::env(ECO_GATE_SLACK)] ? $::env(ECO_GATE_SLACK) : 0.15}]
set gate_buffers 0
if {$gate_slack_limit > 0} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  foreach inst [$::eco_block getInsts] {
    if {![string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set slack [get_property [get_pins $name/GATE] slack_max]
    if {$slack >= $gate_slack_limit} {
      continue
    }
    # one buffer a gate: a later round repairs the enable path instead
    set clock_driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set clock_driver [[$iterm getInst] getName]
      }
    }
    if {[string match *eco_gate_clock_buffer_* $clock_driver]} {
      puts [format "eco: clock gate %s, enable slack %.3f ns, already clocked later by %s" $name $slack $clock_driver]
      continue
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $name/CLK] \
      -buffer_name eco_gate_clock_buffer_${::eco_tag}$gate_buffers -net_name eco_gate_clock_net_${::eco_tag}$gate_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # insert_buffer appends a number to the net name that it is given
    [[$inst findITerm CLK] getNet] setSigType CLOCK
    puts [format "eco: clock gate %s, enable slack %.3f ns, clocked one clkbuf_16 later: %.3f ns" \
      $name $slack [get_property [get_pins $name/GATE] slack_max]]
    incr gate_buffers
  }
  puts "eco: $gate_buffers clock gates with less than [format %.2f $gate_slack_limit] ns of enable slack clocked later"
}

# Constants at macro inputs. Synthesis drives bit 30 of every SRAM word, the word's valid
# bit and a constant 1, from one tie cell and a buf_4 of the write unit, in the link column,
# so the nets to the east SRAMs ran up to 1.8 mm (2.70 ns of slew at din0[30] of g_sram[5]
# at the slow corner on rebuild 7). repair_design leaves such a net alone, since a constant
# has no timing. Each SRAM input whose net is driven by a tie cell through buffers, or by a
# tie cell more than 50 um away, gets a tie cell of its own beside the pin; buffers and tie
# cells left without loads go. The tiles' tied inputs are left as they are: tie cells for
# them, laid at their pins inside the tile row, were legalized over 1,000 um away (ECO trial
# e7c).
proc eco_tie_value {net depth} {
  if {$net eq "NULL" || $depth > 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__conb_1"} {
      return [list [[$iterm getMTerm] getName] $inst $depth]
    }
    if {[string match sky130_fd_sc_hd__buf_* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master]} {
      return [eco_tie_value [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
  }
  return ""
}
proc eco_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"}]
}
# deletes the driver of a net whose loads are all gone (diodes aside), and so on upstream
proc eco_drop_unloaded {net} {
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {![eco_is_diode [$iterm getInst]]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
      return
    }
    # a driver with another output in use (a tie cell's other value) stays
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
    }
    foreach iterm [$net getITerms] {
      if {[eco_is_diode [$iterm getInst]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set master [[$driver getMaster] getName]
    set upstream "NULL"
    if {$master ne "sky130_fd_sc_hd__conb_1"} {
      set upstream [[$driver findITerm A] getNet]
    }
    puts "eco: [$driver getName] ($master) has no loads left and goes, with net [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
set dbu [$::eco_block getDbUnitsPerMicron]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set ties 0
set left_nets {}
foreach inst [$::eco_block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set tie [eco_tie_value $net 0]
    if {$tie eq ""} {
      continue
    }
    lassign $tie value tie_inst depth
    lassign [$iterm getAvgXY] found x y
    lassign [$tie_inst getLocation] tx ty
    if {$depth == 0 && abs($x - $tx) + abs($y - $ty) <= 50 * $dbu} {
      continue
    }
    set new_tie [odb::dbInst_create $::eco_block $tie_master eco_tie_${::eco_tag}$ties]
    set new_net [odb::dbNet_create $::eco_block eco_tie_net_${::eco_tag}$ties]
    $new_tie setLocation $x $y
    $new_tie setPlacementStatus PLACED
    [$new_tie findITerm $value] connect $new_net
    $iterm disconnect
    $iterm connect $new_net
    lappend left_nets [$net getName]
    puts "eco: tie cell eco_tie_${::eco_tag}$ties ($value) for [$inst getName]/[[$iterm getMTerm] getName], which [$net getName] drove through $depth buffers"
    incr ties
  }
}
foreach name [lsort -unique $left_nets] {
  eco_drop_unloaded [$::eco_block findNet $name]
}
puts "eco: $ties macro inputs given a tie cell of their own"

# Clock nets over the slew limit. The tree's nets that cross the SRAM rows are long: at the
# slow corner on rebuild 7 the four clk0 pins on each write_clk net of the level below the root
# read 0.90 and 0.94 ns, and the leaf drivers on three nets of the register trees 0.75 to
# 0.81 ns, against 0.75, with the drivers' own output at 0.58 to 0.70 ns: the wire is the load.
# repair_design does not touch clock nets. Here the sinks over ECO_CLOCK_NET_SLEW (0.70 ns at
# the slow corner, default) of a clock net are split into groups no wider than 300 um, and each
# group more than 150 um from the driver gets a clkbuf_16 beside the driver, which then drives
# short stubs while each new buffer drives one group's wire. Placed half way instead, in ECO
# trial e7a, the buffers fell inside SRAMs, the legalizer put them up to 380 um off, and the
# route kept 570 violations, most of them met5 shorts over the SRAM rows. Beside the drivers
# (trial e7c, 0.70 ns, 20 buffers) the hold repair then needed 174 buffers against 38, and the
# route stood at 651 violations after nine rounds against 149 without the split (e7d). So the
# default was 0 until rebuild 10, where sign-off read 181 slew misses at the slow corner, most
# of them on clock nets: the clkbuf_16 of each write_clk SRAM net drove four clk0 pins over
# 1,850 um of wire (0.53 pF, 0.88 ns of slew at its own output, 1.37 ns at g_sram[2]). At
# 0.75 ns, the limit itself (ECO trial e11b, 13 buffers on four nets), the route after the
# repair ended clean and sign-off read 73 misses, none on those nets. 0 leaves this out.
proc eco_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
}
# splits a list of {iterm x y} into groups no wider than span (database units)
proc eco_groups {sinks span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [eco_groups [lrange $sorted $half end] $span]]
}
proc eco_split_net {net limit count_var} {
  upvar $count_var count
  set dbu [$::eco_block getDbUnitsPerMicron]
  set driver ""
  set driver_name ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[eco_is_diode [$iterm getInst]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
      set driver_name [[$iterm getInst] getName]
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [eco_pin_slew $pin] <= $limit} {
      continue
    }
    lappend sinks [list $iterm $x $y]
  }
  if {$driver eq "" || $sinks eq ""} {
    return 0
  }
  lassign $driver dx dy
  set added 0
  foreach group [eco_groups $sinks [expr {300 * $dbu}]] {
    set cx 0.0
    set cy 0.0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set cx [expr {$cx / [llength $group]}]
    set cy [expr {$cy / [llength $group]}]
    if {abs($cx - $dx) + abs($cy - $dy) < 150 * $dbu} {
      continue
    }
    set bx [expr {double($dx) / $dbu}]
    set by [expr {double($dy) / $dbu}]
    # A net that an earlier round's split buffer drives is over the limit on its own wire,
    # so a second buffer beside the first one would change nothing: on rebuild 14 the second
    # round put one there for 19 leaf buffers of write_clk, which stayed at 0.96 ns. This
    # buffer stands at the sink nearest the middle of its group instead.
    if {[string match eco_split_buffer_* $driver_name]} {
      set nearest ""
      foreach sink $group {
        set distance [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [lindex $sink 1] [lindex $sink 2]]
        }
      }
      set bx [expr {double([lindex $nearest 1]) / $dbu}]
      set by [expr {double([lindex $nearest 2]) / $dbu}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -buffer_name eco_split_buffer_${::eco_tag}$count -net_name eco_split_net_${::eco_tag}$count -location [list $bx $by]
    puts [format "eco: clkbuf_16 eco_split_buffer_%s%d at (%.0f, %.0f) um on %s for %d sinks" \
      $::eco_tag $count $bx $by [$net getName] [llength $group]]
    incr count
    incr added
  }
  return $added
}
set clock_net_slew [expr {[info exists ::env(ECO_CLOCK_NET_SLEW)] ? $::env(ECO_CLOCK_NET_SLEW) : 0.75}]
set split_count 0
if {$clock_net_slew > 0} {
  set clock_nets {}
  foreach inst [$::eco_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      set out_pin [get_pins -quiet "[$inst getName]/X"]
      if {$out_pin ne "" && [sta::is_clock $out_pin]} {
        lappend clock_nets [$out getNet]
      }
    }
  }
  foreach net $clock_nets {
    eco_split_net $net $clock_net_slew split_count
  }
  puts "eco: $split_count clock buffers added on [llength $clock_nets] clock nets checked against [format %.2f $clock_net_slew] ns"
}

# Macro inputs that the antenna rounds of the round before could not mend. An SRAM input has
# 0.06 um2 of gate, so a long last wire breaks the rule however many diodes the net carries:
# in ECO trial e11e the clock-net split's 1,030 um wire from its clkbuf_16 to g_sram[2]'s clk0
# stayed at a met5 side-area ratio of 18,786 against 15,001 through three antenna rounds. From
# the second round on, each macro input that check_antennas finds over the rule on the input
# database gets a buffer beside it (clkbuf_16 on a clock net, buf_6 otherwise), whose input
# gate of 0.85 or 0.50 um2 takes the long wire, and the last wire is short. Hold repair below
# sees the buffer's delay.
proc eco_antenna_macro_pins {report} {
  check_antennas -report_file $report
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set pins {}
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
      set pin $name
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match *VIOLATED* $line] && [lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  set found {}
  foreach name $pins {
    set slash [string last / $name]
    set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 986 "eco: antenna report names pin $name, whose instance is not in the design"
    }
    if {[[$inst getMaster] isBlock]} {
      lappend found [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  return $found
}
set antenna_buffers 0
if {$eco_round > 1} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  foreach iterm [eco_antenna_macro_pins $::env(REPORTS_DIR)/5_4_eco_round${eco_round}_antennas_in.log] {
    set net [$iterm getNet]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_6"}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name eco_antenna_buffer_${::eco_tag}$antenna_buffers -net_name eco_antenna_net_${::eco_tag}$antenna_buffers \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$clock} {
      [$iterm getNet] setSigType CLOCK
    }
    puts "eco: [string range $cell 17 end] eco_antenna_buffer_${::eco_tag}$antenna_buffers beside $name, over the antenna rule on [$net getName]"
    incr antenna_buffers
  }
}
puts "eco: $antenna_buffers macro inputs over the antenna rule given a buffer"

# Port registers clocked late. The specification holds the registers at the ports of a
# clock within 0.3 ns of their mean clock arrival, 0.5 ns with macros on the clock. On
# rebuild 7 the 34 cand_data registers of merge_sort, at the far end of the tree behind the
# distribution and merge gate, were clocked 0.62 ns after the mean at the slow corner. Here
# a port register more than ECO_PORT_CLOCK_SKEW (0.3 ns, default) after the mean of its
# clock's port registers moves to a clkbuf_16 of its own, fed from the net higher up the
# same branch (below the same clock gate, through buffers only) whose arrival plus one buffer
# stage comes nearest the mean. ECO_PORT_CLOCK_SKEW 0 leaves this out. An earlier clock
# tightens the setup of the paths into such a register (3.2 ns of slack at cand_data[27] on
# rebuild 7) and the hold of the paths that it launches, which the repair below sees.
proc eco_is_buffer {master} {
  return [expr {[string match sky130_fd_sc_hd__buf_* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master]}]
}
proc eco_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}
# Registers reached from a port net through buffers and delay cells only. The depth only
# guards against a loop: sign-off counts a port register behind any number of buffers, and
# on rebuild 20 the end of scan chain 9 (write_data[61]) reached scan_out[9] through five,
# one more than the first limit of four, so it was never seen here and sign-off read it
# 0.888 ns after the mean of its clock's port registers at the slow corner, against 0.5.
proc eco_port_registers {net direction depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
    } elseif {[eco_is_buffer [$master getName]] || [string match sky130_fd_sc_hd__dly* [$master getName]] ||
              [string match sky130_fd_sc_hd__clkdlybuf* [$master getName]]} {
      set next [$inst findITerm [expr {$direction eq "in" ? "X" : "A"}]]
      lappend found {*}[eco_port_registers [$next getNet] $direction [expr {$depth + 1}]]
    }
  }
  return $found
}
set port_skew_limit [expr {[info exists ::env(ECO_PORT_CLOCK_SKEW)] ? $::env(ECO_PORT_CLOCK_SKEW) : 0.3}]
set port_clock_fanout [expr {[info exists ::env(ECO_PORT_CLOCK_FANOUT)] ? $::env(ECO_PORT_CLOCK_FANOUT) : 18}]
set port_buffers 0
if {$port_skew_limit > 0} {
  set registers {}
  foreach bterm [$::eco_block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact {clk ctrl_clk rst_n ctrl_rst_n scan_en scan_mode} $name] >= 0} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    lappend registers {*}[eco_port_registers [$bterm getNet] $direction 0]
  }
  # clock pin, arrival and clock of each port register
  set by_clock [dict create]
  foreach inst [lsort -unique $registers] {
    set clock_iterm ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND" &&
          [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_iterm $iterm
      }
    }
    if {$clock_iterm eq ""} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend by_clock [get_name $clocks] [list $clock_iterm [eco_arrival $clock_iterm]]
  }
  dict for {clock entries} $by_clock {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    # A port register clocked more than ECO_PORT_CLOCK_EARLY (0.4 ns, default) before the mean
    # gets a clkbuf_4 of its own beside it, whose delay brings it nearer: on rebuild 14 a
    # stream buffer register of merge_sort stood 0.5005 ns before the mean at sign-off,
    # against 0.5. The repair below sees the buffer.
    set early_limit [expr {[info exists ::env(ECO_PORT_CLOCK_EARLY)] ? $::env(ECO_PORT_CLOCK_EARLY) : 0.4}]
    foreach entry $entries {
      lassign $entry clock_iterm arrival
      if {$early_limit <= 0 || $arrival >= $mean - $early_limit} {
        continue
      }
      lassign [$clock_iterm getAvgXY] found x y
      set dbu [$::eco_block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -load_pins [list [get_pins "[[$clock_iterm getInst] getName]/CLK"]] \
        -buffer_name eco_early_clock_buffer_${::eco_tag}$port_buffers -net_name eco_early_clock_net_${::eco_tag}$port_buffers \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts [format "eco: %s port register %s clocked at %.3f ns, %.3f ns before the mean, on eco_early_clock_buffer_%s%d" \
        $clock [[$clock_iterm getInst] getName] $arrival [expr {$mean - $arrival}] $::eco_tag $port_buffers]
      incr port_buffers
    }
    set groups [dict create]
    foreach entry $entries {
      lassign $entry clock_iterm arrival
      if {$arrival <= $mean + $port_skew_limit} {
        continue
      }
      # the buffers above the register, up to a clock gate, an inverter or a port
      set leaf_net [$clock_iterm getNet]
      set candidates {}
      set net $leaf_net
      set stage ""
      for {set level 1} {$level <= 5} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![eco_is_buffer [[$driver getMaster] getName]]} {
          break
        }
        set input [$driver findITerm A]
        set input_arrival [eco_arrival $input]
        if {$level == 1} {
          set stage [expr {$arrival - $input_arrival}]
        } else {
          lappend candidates [list [$input getNet] [expr {$input_arrival + $stage}]]
        }
        set net [$input getNet]
      }
      set best ""
      foreach candidate $candidates {
        lassign $candidate net predicted
        if {$best eq "" || abs($predicted - $mean) < abs([lindex $best 1] - $mean)} {
          set best $candidate
        }
      }
      if {$best eq "" || [lindex $best 1] > $arrival - 0.1} {
        puts "eco: [[$clock_iterm getInst] getName] clocked at [format %.3f $arrival] ns, no earlier net on its branch"
        continue
      }
      dict lappend groups [[lindex $best 0] getName] [list $clock_iterm $arrival [lindex $best 1]]
    }
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    dict for {source all_members} $groups {
      # one buffer for at most ECO_PORT_CLOCK_FANOUT registers (18, default), taken in order of x:
      # one clkbuf_16 for all 36 (rebuild 8's ECO stage of commit ecbd443) gave 150.09 ps of slew
      # at the typical corner at cand_data[4], against 150
      set sorted {}
      foreach member $all_members {
        lassign [[lindex $member 0] getAvgXY] found x y
        lappend sorted [list $x $member]
      }
      set sorted [lmap item [lsort -integer -index 0 $sorted] {lindex $item 1}]
      set chunks [expr {int(ceil(double([llength $sorted]) / $port_clock_fanout))}]
      set size [expr {int(ceil(double([llength $sorted]) / $chunks))}]
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set members [lrange $sorted $first [expr {$first + $size - 1}]]
        set cx 0.0
        set cy 0.0
        foreach member $members {
          lassign [[lindex $member 0] getAvgXY] found x y
          set cx [expr {$cx + $x}]
          set cy [expr {$cy + $y}]
        }
        set cx [expr {round($cx / [llength $members])}]
        set cy [expr {round($cy / [llength $members])}]
        set buffer [odb::dbInst_create $::eco_block $buffer_master eco_port_clock_buffer_${::eco_tag}$port_buffers]
        set new_net [odb::dbNet_create $::eco_block eco_port_clock_net_${::eco_tag}$port_buffers]
        $new_net setSigType CLOCK
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$::eco_block findNet $source]
        [$buffer findITerm X] connect $new_net
        set leaf_nets {}
        foreach member $members {
          set clock_iterm [lindex $member 0]
          lappend leaf_nets [[$clock_iterm getNet] getName]
          $clock_iterm disconnect
          $clock_iterm connect $new_net
        }
        puts [format "eco: %d %s port registers more than %.3f ns after the mean of %.3f ns on eco_port_clock_buffer_%d, fed from %s: %.3f to %.3f ns predicted" \
          [llength $members] $clock $port_skew_limit $mean $port_buffers $source \
          [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]] [lindex [lindex $members 0] 2]]
        incr port_buffers
        foreach name [lsort -unique $leaf_nets] {
          eco_drop_unloaded [$::eco_block findNet $name]
        }
      }
    }
  }
  puts "eco: $port_buffers clock buffers for early and late port registers"
}

# The repair's new buffers, sized for their wires. The repair sees the wires of the nets that
# it adds or changes only as pins (EST-0027: the extracted parasitics cover the old nets, and
# placement estimates under them cost setup, trial e7h), so it sized a buffer 690 um from its
# load as a buf_1: 2.98 ns of slew and 163 fF at sign-off on rebuild 7 and again on rebuild 8's
# ECO stage of commit ecbd443 (u_buffer_write/load_slew4379, load_slew4381). Each buffer that the
# repair added is sized up, before the timing repair, by the half-perimeter of its output
# net's pins: to buf_4 over 100 um, buf_8 over 300 um, buf_16 over 700 um. Clock buffers that
# the repair chose count too: with footprints free (below), it put a clkbuf_1 605 um from its
# load in ECO trial e11a (u_buffer_read/wire5384, 2.93 ns of slew at sign-off).
proc eco_size_new_buffers {before} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set sized 0
  foreach inst [$::eco_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $before [$inst getName]] || ![regexp {^sky130_fd_sc_hd__(?:clk)?buf_(\d+)$} $master match size]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set want [expr {$span > 700 ? 16 : ($span > 300 ? 8 : ($span > 100 ? 4 : 0))}]
    if {$want > $size} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$want]
      puts [format "eco: %s from buf_%d to buf_%d for %.0f um of net" [$inst getName] $size $want $span]
      incr sized
    }
  }
  return $sized
}

# Repair settings of this stage. The platform holds every resize to the cell's footprint
# (MATCH_CELL_FOOTPRINT), so on rebuild 10 this stage's repair_design could neither upsize
# u_link_align/_1109_ (a21oi_4, 0.88 ns of slew at the slow corner before and after it) nor
# repair_timing the or2_0 of 0.77 ns on the read-pointer path that missed by 0.008 ns. Here
# the cells are legalized after the repair in any case, unchanged ones locked, so the
# footprint is free. The repair sees the nets that it changes without wires (EST-0027), and
# on rebuild 10 its own count of setup slack, +0.034 ns, read -0.047 ns on the route after
# it: so setup is repaired to ECO_SETUP_MARGIN (0.1 ns, default) and slew to
# ECO_SLEW_MARGIN percent (10, default) inside the limits.
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.1}]
set ::env(SLEW_MARGIN) [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
# Nets that repair_design leaves over the slew limit less its margin, where the driver has no
# larger size: after the second round on rebuild 10 (ECO trial e11c) sign-off read 22 pins
# over at the slow corner, on nets driven by an a21oi_4 (u_link_align/_1109_, 0.88 ns over
# 210 um of wire), a nor4b_4, a tile's output pin, a register and the clk port, each of which
# the repair had counted as repaired. Each such signal net gets a buf_12 beside its driver,
# and each input port's net a clkbuf_16 (clock) or buf_12 beside the port, which then drive
# the net's loads. Clock nets inside the tree are left to the split above. The pins come from
# the slew report with the limit lowered by the margin for the report only.
proc eco_driver_buffers {margin} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set limit 0.75
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line match name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [$::eco_block findBTerm $name]
      if {$port eq "NULL"} {
        utl::error FLW 987 "eco: slew report names $name, neither pin nor port"
      }
      set net [$port getNet]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set added 0
  dict for {name net} $nets {
    if {[$net isSpecial]} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getIoType] eq "INPUT"} {
      set box [$port getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set what "port [$port getName]"
    } else {
      # clock nets inside the tree are split above, not buffered in series
      if {$clock} {
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set what "[[$driver getInst] getName]/[[$driver getMTerm] getName] ([[[$driver getInst] getMaster] getName])"
    }
    # legalized with the other new cells; inside the core
    set core [$::eco_block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_12"}]
    insert_buffer -net $name -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_slew_buffer_${::eco_tag}$added -net_name eco_slew_net_${::eco_tag}$added
    if {$clock} {
      foreach iterm [$net getITerms] {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "eco: [string range $cell 17 end] eco_slew_buffer_${::eco_tag}$added after $what on $name"
    incr added
  }
  return $added
}

switch -- $repair {
  all {
    repair_design_helper
    puts "eco: [eco_size_new_buffers $before] new buffers sized for their wires"
    puts "eco: [eco_driver_buffers $::env(SLEW_MARGIN)] buffers beside drivers of nets still over the slew limit less its margin"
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

# Cells beside a macro, on a net that the last route left with a violation, move
# ECO_EDGE_CLEARANCE um (default 12) away from its edge: on a net shorted against that macro,
# and on any net that the route's report names, for every macro whose edge the cell faces
# within that distance. On rebuilds 6 and 7 and in ECO trials e7e and e7f,
# u_buffer_write/net1102 came down from met5 inside g_sram[0] to reach
# u_buffer_write/wire1105, 4.4 um above the SRAM's north edge, where the met4 stripes of the
# channel begin; with met5 kept out of a 10 um band there (e7e) it came down 13 um inside. On
# clean rebuild 10 the route's report named u_buffer_write/net2135 for a short with another
# net, not with the SRAM, so its driver u_buffer_write/wire2139, 5.6 um above g_sram[0]'s
# north edge, stayed, and the ECO stage's route brought the net down 13 um inside that SRAM.
# pairs of a macro and a net: from the markers that name both, and each named net with
# each macro
proc eco_edge_pairs {markers net_names} {
  set pairs {}
  foreach marker $markers {
    set sources [lindex $marker 5]
    if {![regexp {inst:(\S+)} $sources match macro_name] || ![regexp {net:(\S+)} $sources match net_name]} {
      continue
    }
    set macro [eco_find_inst $macro_name]
    set net [eco_find_net $net_name]
    if {$macro ne "NULL" && $net ne "NULL" && [[$macro getMaster] isBlock]} {
      lappend pairs [list $macro $net]
    }
  }
  set macros {}
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach name $net_names {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach macro $macros {
      lappend pairs [list $macro $net]
    }
  }
  return $pairs
}
proc eco_edge_moves {pairs clearance} {
  set dbu [$::eco_block getDbUnitsPerMicron]
  set clearance [expr {round($clearance * $dbu)}]
  set moved {}
  foreach pair $pairs {
    lassign $pair macro net
    set box [$macro getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst isFixed] || [lsearch -exact $moved [$inst getName]] >= 0} {
        continue
      }
      set cell [$inst getBBox]
      lassign [$inst getLocation] x y
      # the cell faces the edge: it overlaps the macro's span along that edge
      set beside_x [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]}]
      set beside_y [expr {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]
      if {$beside_x && [$cell yMin] >= [$box yMax] && [$cell yMin] - [$box yMax] < $clearance} {
        set y [expr {[$box yMax] + $clearance}]
      } elseif {$beside_x && [$cell yMax] <= [$box yMin] && [$box yMin] - [$cell yMax] < $clearance} {
        set y [expr {[$box yMin] - $clearance - ([$cell yMax] - [$cell yMin])}]
      } elseif {$beside_y && [$cell xMin] >= [$box xMax] && [$cell xMin] - [$box xMax] < $clearance} {
        set x [expr {[$box xMax] + $clearance}]
      } elseif {$beside_y && [$cell xMax] <= [$box xMin] && [$box xMin] - [$cell xMax] < $clearance} {
        set x [expr {[$box xMin] - $clearance - ([$cell xMax] - [$cell xMin])}]
      } else {
        continue
      }
      $inst setLocation $x $y
      lappend moved [$inst getName]
      puts [format "eco: %s moved to (%.2f, %.2f) um, %d um clear of %s" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$clearance / $dbu}] [$macro getName]]
    }
  }
  return $moved
}
set edge_clearance [expr {[info exists ::env(ECO_EDGE_CLEARANCE)] ? $::env(ECO_EDGE_CLEARANCE) : 12}]
if {$edge_clearance > 0} {
  set edge_pairs [eco_edge_pairs $route_markers $report_nets]
  puts "eco: [llength [eco_edge_moves $edge_pairs $edge_clearance]] cells moved off macro edges"
}

# Unchanged cells stay where they are; moved ones are legalized with the new ones. Diodes stay
# free: the antenna round of an earlier round laid some beside tie cells, inside the padding
# that tie cells keep (ECO trial e11c stopped on DPL-0033 for eco_tie_1 and eco_tie_2), and
# the legalizer moves only those; a moved diode's net is routed again with the rest below.
set locked {}
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && ![eco_is_diode $inst] &&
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
        # a macro's pin, not its origin
        lassign [$other getAvgXY] found ox oy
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
  if {[$::eco_block findNet $name] eq "NULL"} {
    continue
  }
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

# met5 keep-outs for the nets routed again. The route stage and the ECO stage's route both
# left the same two nets shorted where met5 meets a macro or a supply stripe (rebuilds 6 and 7):
# net2406 came down from a met5 wire 4.8 um inside the south edge of u_tile2, and
# u_buffer_write/net1102 from one 9.5 um inside the north edge of g_sram[0], through the
# macro's met4 and met2; u_buffer_write/net856 put a met4-to-met5 via on the track of a VSS
# stripe of the top grid, against the stripe's end. So met5 is blocked in a band
# ECO_MET5_EDGE um deep (default 10) inside the north and south edges of every macro, and
# 3 um past each end of a met5 supply stripe inside the core that lies within 5 um of a
# marker of the last route, as wide as the stripe. At every stripe end (ECO trial e7e) the
# keep-outs along the west edge of the SRAM rows, where the stripes of the link column end,
# left two new met5 shorts between signal nets there. Nets with
# a met5 wire less than 2.5 um from a keep-out (half the wire's width and the spacing) are
# routed again. The final stage deletes every routing blockage before it writes the DEF.
proc eco_met5_keepouts {depth markers} {
  set block $::eco_block
  set dbu [$block getDbUnitsPerMicron]
  set met5 [[$block getTech] findLayer met5]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set band [expr {round($depth * $dbu)}]
    lappend boxes [list [$box xMin] [expr {[$box yMax] - $band}] [$box xMax] [$box yMax]]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $band}]]
  }
  set core [$block getCoreArea]
  set reach [expr {round(3.0 * $dbu)}]
  set near [expr {round(5.0 * $dbu)}]
  # whether a stripe's end box lies within 5 um of a marker of the last route
  proc eco_near_marker {box markers near} {
    lassign $box x0 y0 x1 y1
    foreach marker $markers {
      lassign $marker layer mx0 my0 mx1 my1
      if {$mx0 < $x1 + $near && $mx1 > $x0 - $near && $my0 < $y1 + $near && $my1 > $y0 - $near} {
        return 1
      }
    }
    return 0
  }
  set side 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $met5} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set ends {}
        if {$x1 - $x0 >= $y1 - $y0} {
          if {$x0 > [$core xMin]} {
            lappend ends [list [expr {$x0 - $reach}] [expr {$y0 - $side}] $x0 [expr {$y1 + $side}]]
          }
          if {$x1 < [$core xMax]} {
            lappend ends [list $x1 [expr {$y0 - $side}] [expr {$x1 + $reach}] [expr {$y1 + $side}]]
          }
        } else {
          if {$y0 > [$core yMin]} {
            lappend ends [list [expr {$x0 - $side}] [expr {$y0 - $reach}] [expr {$x1 + $side}] $y0]
          }
          if {$y1 < [$core yMax]} {
            lappend ends [list [expr {$x0 - $side}] $y1 [expr {$x1 + $side}] [expr {$y1 + $reach}]]
          }
        }
        foreach end $ends {
          if {[eco_near_marker $end $markers $near]} {
            lappend boxes $end
          }
        }
      }
    }
  }
  foreach box $boxes {
    odb::dbObstruction_create $block $met5 {*}$box
  }
  return $boxes
}
# whether a net has a met5 wire over one of the boxes
proc eco_met5_over {net boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      set previous ""
      continue
    }
    if {[[$decoder getLayer] getName] ne "met5"} {
      set previous ""
      continue
    }
    lassign [$decoder getPoint] x y
    if {$previous eq ""} {
      set previous [list $x $y]
    }
    lassign $previous px py
    set lx [expr {min($x, $px) - 2500}]
    set hx [expr {max($x, $px) + 2500}]
    set ly [expr {min($y, $py) - 2500}]
    set hy [expr {max($y, $py) + 2500}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$lx < $bx1 && $hx > $bx0 && $ly < $by1 && $hy > $by0} {
        return 1
      }
    }
    set previous [list $x $y]
  }
  return 0
}
set met5_edge [expr {[info exists ::env(ECO_MET5_EDGE)] ? $::env(ECO_MET5_EDGE) : 10}]
if {$met5_edge > 0} {
  set keepouts [eco_met5_keepouts $met5_edge $route_markers]
  set crossing {}
  foreach net [$::eco_block getNets] {
    if {![$net isSpecial] && [eco_met5_over $net $keepouts]} {
      lappend crossing [$net getName]
      dict set touched [$net getName] 1
    }
  }
  puts "eco: [llength $keepouts] met5 keep-outs; [llength $crossing] nets with met5 wires over them routed again: [lrange $crossing 0 19]"
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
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
  if {$net eq "NULL"} {
    continue
  }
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

# the next round, on this round's route and its extracted parasitics
if {$eco_round < $eco_rounds} {
  set name 5_4_eco_round$eco_round
  file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/$name.odb
  file rename -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/$name.sdc
  file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/${name}_drc.rpt
  set ::env(ECO_DB) $name.odb
  set ::env(ECO_SPEF) $name
  exec {*}$::env(OPENROAD_CMD) -no_splash [file join $eco_dir eco_extract.tcl] >@ stdout 2>@ stderr
  set ::env(ECO_ROUND) [expr {$eco_round + 1}]
  exec {*}$::env(OPENROAD_CMD) -no_splash [file join $eco_dir eco.tcl] >@ stdout 2>@ stderr
  if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
    utl::error FLW 988 "eco: round [expr {$eco_round + 1}] wrote no route"
  }
}
