# Taps every 14 um in a checkerboard keep each cell within 7 um of a tap in its own row,
# well inside the 15 um latch-up distance.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# every row needs its taps
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr taps
  }
}
set rows [llength [[ord::get_db_block] getRows]]
puts "tapcell: $taps taps in $rows rows"
if {$taps < 2 * $rows} {
  utl::error FLW 901 "tapcell: too few taps ($taps) for $rows rows"
}
