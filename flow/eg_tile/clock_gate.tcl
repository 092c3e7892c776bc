# The tile gates its clock at the clock port, so each clock gate is fixed in the top row
# beside the clk pin. Left to the placer, it would sit by its enable at the south edge and
# put about 0.7 mm of ungated wire ahead of the whole tree.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]

set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
lassign [$top_row getOrigin] row_x row_y
set site [[$top_row getSite] getWidth]

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [lindex [$inst getLocation] 1] == $row_y} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *lclkp* [$master getName]]} {
    continue
  }
  set width [$master getWidth]
  set start [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site) * $site}]
  set found ""
  for {set step 0} {$step < 400 && $found eq ""} {incr step} {
    set x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    set clear 1
    foreach span $blocked {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set found $x
    }
  }
  if {$found eq ""} {
    utl::error FLW 941 "clock_gate: no room for [$inst getName] in the top row"
  }
  $inst setOrient [$top_row getOrient]
  $inst setLocation $found $row_y
  $inst setPlacementStatus FIRM
  lappend blocked [list $found [expr {$found + $width}]]
  puts "clock_gate: [$inst getName] at [expr {double($found) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]"
}
