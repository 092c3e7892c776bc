# plain channels between neighbouring tiles, 40 um at most
proc check_tile_channels {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eg_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != 4} {
    utl::error FLW 953 "floorplan: [llength $boxes] tiles found, 4 expected"
  }
  set boxes [lsort -integer -index 0 $boxes]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    set channel [expr {double([lindex $right 0] - [lindex $left 1]) / $dbu}]
    puts "floorplan: channel [lindex $left 2] to [lindex $right 2] [format %.3f $channel] um"
    if {$channel > $limit} {
      utl::error FLW 952 "floorplan: the channel from [lindex $left 2] to [lindex $right 2] is [format %.3f $channel] um wide, $limit um at most"
    }
  }
}
