# Detailed route of the ECO stage, on the guided database that eco.tcl writes, then antenna
# repair and fill. It writes 5_route.odb, which the finish stage reads.
#
# The router can stop in its first round on a pin without access point (DRT-1231) on a net
# that the ECO did not touch and that keeps its wires: on the clean rebuild of commit 4b2f01d
# it did so on u_ctrl_port/staged_threshold[0]/RESET_B with and without the repair. A route
# called again in the same session then starts from the half-routed state of the stopped one
# (18,815 violations after its first round, where 6 nets were to be routed). So an attempt
# that stops so adds the nets of those pins to 5_4_eco_access_nets.txt and ends without
# 5_route.odb, and eco.tcl starts the next attempt (ECO_ATTEMPT, up to ECO_ROUTE_ATTEMPTS) in
# a new session, which takes the wires off every listed net and lays new guides for them
# before it routes.
utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_guided.odb 5_4_eco_guided.sdc
set ::eco_block [ord::get_db_block]

set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 5}]
set access_file $::env(RESULTS_DIR)/5_4_eco_access_nets.txt

proc eco_read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set stream [open $path r]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

# nets of the pins that an earlier attempt found without access point
set access_nets [eco_read_lines $access_file]
if {$attempt > 1 && $access_nets eq ""} {
  utl::error FLW 994 "eco: attempt $attempt without nets from an earlier attempt in $access_file"
}
if {$access_nets ne ""} {
  global_route -start_incremental
  foreach name $access_nets {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 995 "eco: net $name of $access_file is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    # a pin taken off and put back marks the net for the incremental global route
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  puts "eco: attempt $attempt, wires taken off [llength $access_nets] nets without pin access: $access_nets"
}

proc eco_access_nets {text} {
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::eco_block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 993 "eco: instance of pin $pin is not in the design"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $names [$net getName]] < 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

# the round's own input (the route stage's database in the first round, the round before's
# route after it) stands in when the route fails, so that the finish stage and sign-off still
# run, and the log says so
proc eco_fall_back {message} {
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_DB) $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT_SDC) $::env(RESULTS_DIR)/5_route.sdc
  puts "eco: the route after repair failed ($message); 5_route.odb is $::env(ECO_INPUT_DB), this round's input, unrepaired"
  exit 0
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
# ECO_ROUTE_ITERATIONS bounds the route (default 16) and ECO_ANTENNA_ROUNDS the antenna rounds
# (each with a route of ECO_ROUTE_ITERATIONS). On the clean rebuild of commit c9cfb91
# the route took 64 iterations (the stage about 50 minutes) to go from 9,356 violations to 39,
# after a repair that touched 2,400 nets. Since the route stage repairs on the global route
# (route_global.tcl), the stage changes few nets, and a stubborn round of the detailed router on
# the whole top takes one to two minutes, so the rounds are bounded to keep the stage near half
# an hour. An antenna round laid 704 diodes on rebuild 2's database and its route stood at 154
# violations after seven rounds, against 30 before it (ECO trial e11), so none ran by default
# until rebuild 10, whose route stage leaves far fewer nets over the rule (60, against 145 on
# rebuild 8) and whose sign-off read 68 antenna nets. Three rounds run now (default 3): in ECO
# trial e11c one round took the second ECO round's 10 nets over the rule to 4. The rounds end
# once check_antennas finds none, and a round whose route ends with more violations than the
# route before it is dropped with the rounds before it, as below.
set route_iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 16}]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
lappend route_args -droute_end_iter $route_iterations

proc eco_route_violations {} {
  set stream [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt r]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set text [utl::teeStringEnd]
if {$failed} {
  set nets [eco_access_nets $text]
  if {$nets eq "" || $attempt >= $attempts} {
    eco_fall_back "$message, attempt $attempt of $attempts"
  }
  set stream [open $access_file a]
  puts $stream [join $nets "\n"]
  close $stream
  puts "eco: attempt $attempt stopped ($message) on pins without access point, nets $nets; the next attempt routes them again"
  exit 0
}

# Nets that the route left without any wire go to the next attempt as well, which marks them
# for a global route of their own. On rebuild 15 the scan enable's input net, from the port to
# the port buffer that eco.tcl added, got no guide and no wire, and the route ended with no
# violation while sign-off found the net open.
set unrouted {}
foreach net [$::eco_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne ""} {
  if {$attempt >= $attempts} {
    utl::error FLW 993 "eco: [llength $unrouted] nets without wires after attempt $attempt: [lrange $unrouted 0 9]"
  }
  set stream [open $access_file a]
  puts $stream [join $unrouted "\n"]
  close $stream
  puts "eco: attempt $attempt left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]; the next attempt routes them again"
  exit 0
}

# Fill, connect and write the routed database. A second filler_placement in this session
# placed no cell at all (ECO trial c2, which lost its fill and then broke the well rules),
# so fill is counted before the database is written.
proc eco_write_routed {name} {
  filler_placement $::env(FILL_CELLS)
  set fill 0
  foreach inst [$::eco_block getInsts] {
    if {[string match *fill* [[$inst getMaster] getName]]} {
      incr fill
    }
  }
  if {!$fill} {
    utl::error FLW 997 "eco: no fill was placed"
  }
  global_connect
  check_placement
  # the scan enable, freed for the repair in eco.tcl, is held again in the written constraints
  set_case_analysis 0 [get_ports scan_en]
  orfs_write_sdc $::env(RESULTS_DIR)/$name.sdc
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
}

# the routed database before antenna repair, which the finish stage reads if a round fails
eco_write_routed 5_route
set routed_violations [eco_route_violations]
file copy -force $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc_before_antennas.rpt
puts "eco: route of attempt $attempt, $routed_violations violations"

# Antenna rounds, each with a route of at most ECO_ROUTE_ITERATIONS iterations, for the
# nets still over the rule after the diodes of the route stage. On the clean rebuild of
# commit c9cfb91, where no diode went in before, a repair after the route (3,235 diodes)
# left congested guides that the next route refused (DRT-0352). A round that fails so
# leaves 5_route.odb as written above, and the log says so.
set diode sky130_fd_sc_hd__diode_2
set rounds 0
set repaired 1
while {$rounds < $antenna_rounds && [check_antennas]} {
  if {$rounds == 0} {
    remove_fillers
  }
  repair_antennas $diode -iterations 1 -allow_congestion
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: antenna round [expr {$rounds + 1}] failed ($message); 5_route.odb holds the route before antenna repair"
    set repaired 0
    break
  }
  incr rounds
  # The diodes go where there is room, often far into the gaps between the SRAM rows, and
  # the route after them can end with more violations than before (704 diodes and 263
  # violations after five rounds in ECO trial e11). A route with more shorts is worse than
  # nets over the antenna rule, so that round is dropped.
  set violations [eco_route_violations]
  if {$violations > $routed_violations} {
    puts "eco: antenna round $rounds left $violations violations against $routed_violations before it; 5_route.odb holds the route before antenna repair"
    file copy -force $::env(REPORTS_DIR)/5_4_eco_drc_before_antennas.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    set repaired 0
    break
  }
}
# written under a name of its own first, so that a fault while writing leaves the database above
if {$repaired && $rounds > 0} {
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  eco_write_routed 5_4_eco_antenna
  file rename -force $::env(RESULTS_DIR)/5_4_eco_antenna.sdc $::env(RESULTS_DIR)/5_route.sdc
  file rename -force $::env(RESULTS_DIR)/5_4_eco_antenna.odb $::env(RESULTS_DIR)/5_route.odb
}
puts "eco: $rounds antenna rounds"
