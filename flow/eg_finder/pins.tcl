source [file join [file dirname [info script]] regions.tcl]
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
    utl::error FLW 921 "pins: no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

# pins spread evenly over the layer's tracks between two coordinates in um
proc spread {names layer low high edge} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set along [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach track $along {
    if {$track >= $low * $dbu && $track <= $high * $dbu} {
      lappend tracks $track
    }
  }
  set count [llength $names]
  if {[llength $tracks] < 2 * $count} {
    utl::error FLW 922 "pins: [llength $tracks] $layer tracks for $count pins on the $edge edge"
  }
  set size [expr {$edge in {north south} ? {0.14 1.0} : {1.0 0.3}}]
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] [expr {double($track) / $dbu}]] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] [expr {double($track) / $dbu}]] }
      north { set location [list [expr {double($track) / $dbu}] [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# west edge: links in bands beside the SRAMs that store them
# Links 0 to 4 and 10 to 14 are written to the south row, 5 to 9 and 15 to 19 to the north
# row. Each band holds the data, valid and orbit pins of its links.
set link_order {0 1 2 3 4 10 11 12 13 14 5 6 7 8 9 15 16 17 18 19}
set link_pins {}
foreach link $link_order {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend link_pins "link_data\[[expr {12 * $link + $bit}]\]"
  }
  lappend link_pins "link_valid\[$link\]" "link_orbit\[$link\]"
}
if {[llength $link_pins] != [llength [ports link_*]]} {
  utl::error FLW 923 "pins: [llength [ports link_*]] link ports, [llength $link_pins] expected"
}
spread $link_pins met3 [expr {$core_y0 + 5.0}] [expr {$core_y1 - 5.0}] west

# east edge: candidates beside the merge at the east end of the north strip
spread [concat [ports cand_data*] [ports {cand_valid cand_first}]] met3 \
  [expr {$tile_y1 + 5.0}] [expr {$core_y1 - 2.0}] east

# north edge: control to the west over the widened link column, clock and core test in the
# middle, tile chains over their tiles
set control [concat [ports {ctrl_clk ctrl_rst_n ctrl_req ctrl_write}] [ports ctrl_addr*] [ports ctrl_wdata*] \
  [ports ctrl_ack] [ports ctrl_rdata*] [list {scan_in[10]} {scan_out[10]}]]
spread $control met2 [expr {$sram_x0 + 10.0}] [expr {$tile_x0 - 10.0}] north

set middle [expr {($core_x0 + $core_x1) / 2.0}]
spread [list scan_en scan_mode {scan_in[8]} {scan_in[9]} rst_n] met2 [expr {$middle - 60.0}] [expr {$middle - 10.0}] north
spread [list clk] met2 [expr {$middle - 2.0}] [expr {$middle + 2.0}] north
spread [list {scan_out[8]} {scan_out[9]}] met2 [expr {$middle + 10.0}] [expr {$middle + 30.0}] north

for {set tile 0} {$tile < 4} {incr tile} {
  set x [expr {$tile_x0 + $tile * ($tile_width + $tile_channel)}]
  set chains [list "scan_in\[[expr {2 * $tile}]\]" "scan_in\[[expr {2 * $tile + 1}]\]" \
    "scan_out\[[expr {2 * $tile}]\]" "scan_out\[[expr {2 * $tile + 1}]\]"]
  spread $chains met2 [expr {$x + 0.15 * $tile_width}] [expr {$x + 0.25 * $tile_width}] north
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 924 "pins: no place for [join $unplaced { }]"
}
