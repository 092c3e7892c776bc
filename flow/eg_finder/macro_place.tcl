source [file join [file dirname [info script]] regions.tcl]
set tech [ord::get_db_tech]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# the lower left corner of the placed outline goes to x, y
proc place_at {name x y orientation halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# SRAMs
# SRAM k holds row bits 30k to 30k+29. The four that hold links 0 to 9 (k = 0 to 3) sit
# around read channel A, the others around read channel B, the lower index in the south row.
set srams [macros_of sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $srams] != 8} {
  utl::error FLW 930 "macro_place: [llength $srams] SRAMs, 8 expected"
}
set slots {
  {0 0} {0 1} {1 0} {1 1}
  {0 2} {0 3} {1 2} {1 3}
}
foreach name $srams slot $slots {
  lassign $slot row column
  lassign [lindex $sram_columns $column] x orientation
  place_at $name $x [lindex $sram_row_y $row] $orientation $sram_halo
}

# tiles, west to east in index order
set tiles [macros_of eg_tile]
if {$tiles ne {u_tile0 u_tile1 u_tile2 u_tile3}} {
  utl::error FLW 931 "macro_place: tiles are '$tiles', u_tile0 to u_tile3 expected"
}
set index 0
foreach name $tiles {
  set x [expr {$tile_x0 + $index * ($tile_width + $tile_channel)}]
  place_at $name [expr {floor($x / 0.46) * 0.46}] $tile_y0 R0 $tile_halo
  incr index
}

# every macro inside the core, on the manufacturing grid, and clear of the others
set core [$block getCoreArea]
set grid [expr {round([$tech getManufacturingGrid])}]
set placed {}
foreach name [concat $srams $tiles] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 932 "macro_place: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 933 "macro_place: $name is off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 934 "macro_place: $name overlaps $other"
    }
  }
  lappend placed $name $box
  puts [format "macro_place: %-40s %5s %9.3f %9.3f" $name [[$block findInst $name] getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
