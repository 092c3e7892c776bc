source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] sram_faces.tcl]

# Rows are cut at the macro halos, and row pieces under 14 um, which would get no tap, are removed.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 14

# tap reach
# A row shares each well with the row beside it, so every point of a row piece must have a
# tap within 15 um in its own row or in the neighbour row on each side.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set taps_at {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach y [dict keys $taps_at] {
  dict set taps_at $y [lsort -integer [dict get $taps_at $y]]
}

proc nearest_tap {taps x} {
  set index [lsearch -sorted -integer -bisect $taps $x]
  set best 1e12
  foreach candidate [lrange $taps [expr {max($index, 0)}] [expr {$index + 1}]] {
    set best [expr {min($best, abs($candidate - $x))}]
  }
  return $best
}

set reach [expr {15.0 * $dbu}]
set step [expr {round(2.0 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set rows [$block getRows]
set bare {}
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set own [expr {[dict exists $taps_at $y] ? [dict get $taps_at $y] : {}}]
  set below [expr {[dict exists $taps_at [expr {$y - $row_height}]] ? [dict get $taps_at [expr {$y - $row_height}]] : {}}]
  set above [expr {[dict exists $taps_at [expr {$y + $row_height}]] ? [dict get $taps_at [expr {$y + $row_height}]] : {}}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    set mine [nearest_tap $own $x]
    if {min($mine, [nearest_tap $below $x]) > $reach || min($mine, [nearest_tap $above $x]) > $reach} {
      lappend bare [$row getName]
      break
    }
  }
}
puts "tapcell: [llength $rows] rows, [llength $bare] beyond tap reach"
if {[llength $bare]} {
  utl::error FLW 940 "tapcell: rows beyond tap reach, first [lrange $bare 0 4]"
}
