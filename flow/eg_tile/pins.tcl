set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 911 "pins: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# pins spread evenly over the tracks between two fractions of the core
proc spread {names layer low high} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tracks {}
  set x_low [expr {[$core xMin] + $low * ([$core xMax] - [$core xMin])}]
  set x_high [expr {[$core xMin] + $high * ([$core xMax] - [$core xMin])}]
  foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX] {
    if {$x >= $x_low && $x <= $x_high} {
      lappend tracks $x
    }
  }
  set count [llength $names]
  if {[llength $tracks] < 2 * $count} {
    utl::error FLW 912 "pins: [llength $tracks] $layer tracks for $count pins"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    lappend placed $name $x
    incr index
  }
  return $placed
}

proc place_vertical {placed layer edge} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  foreach {name x} $placed {
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size {0.14 1.0} -force_to_die_boundary
  }
}

proc place_horizontal {names layer edge ys} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  foreach name $names y $ys {
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size {1.0 0.3} -force_to_die_boundary
  }
}

# south edge: rows by column west to east, with control and configuration in the middle
set row_bits [ports row_data*]
set half [expr {[llength $row_bits] / 2}]
set south [concat \
  [lrange $row_bits 0 [expr {$half - 1}]] \
  [ports {row_valid row_first row_early}] \
  [ports cfg_threshold*] [ports cfg_fraction*] [ports cfg_tile_id*] \
  [ports {rst_n scan_en}] [ports scan_in*] \
  [lrange $row_bits $half end]]
place_vertical [spread $south met2 0.02 0.98] met2 south

# north edge: scan outputs to the west, clock in the middle, list toward the merge at the east
place_vertical [spread [ports scan_out*] met2 0.20 0.30] met2 north
place_vertical [spread [ports clk] met2 0.495 0.505] met2 north
place_vertical [spread [concat [ports list_data*] [ports {list_valid list_start}]] met2 0.55 0.95] met2 north

# exchange at mid-height
# Outputs on one side share their y positions with the inputs on the other, so facing
# tiles connect by straight met3 wires across the channel.
set west_in [ports xchg_west_in*]
set west_out [ports xchg_west_out*]
set east_in [ports xchg_east_in*]
set east_out [ports xchg_east_out*]
set tracks [[$block findTrackGrid [$tech findLayer met3]] getGridY]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set center 0
while {[lindex $tracks $center] < $middle} {
  incr center
}
set slots [expr {[llength $west_in] + [llength $west_out]}]
set lower_ys {}
set upper_ys {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set y [lindex $tracks [expr {$center - $slots + 2 * $slot}]]
  if {$slot < [llength $west_in]} {
    lappend lower_ys $y
  } else {
    lappend upper_ys $y
  }
}
place_horizontal $west_in met3 west $lower_ys
place_horizontal $west_out met3 west $upper_ys
place_horizontal $east_out met3 east $lower_ys
place_horizontal $east_in met3 east $upper_ys

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 913 "pins: no place for [join $unplaced { }]"
}
