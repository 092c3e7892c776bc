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
# The tiles step by a whole number of sites from the first one. Rounding each x on its own
# gave channels of 40.235 um beside channels of 39.775 um.
set tile_step [expr {floor(($tile_width + $tile_channel) / 0.46) * 0.46}]
set tile_first [expr {floor($tile_x0 / 0.46) * 0.46}]
set index 0
foreach name $tiles {
  place_at $name [expr {$tile_first + $index * $tile_step}] $tile_y0 R0 $tile_halo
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

# met4 obstructions of the macros, as routing blockages of the top
# The top reads macro LEFs without their met4 obstruction (flow/eg_finder/route_views.tcl
# gives the reason), and the same rectangles are laid here on each placed macro. The
# transform is checked against the macro's outline.
set view_file $::env(TOP_VIEW_DIR)/met4_obstructions.tcl
if {![file exists $view_file]} {
  utl::error FLW 935 "macro_place: $view_file is missing"
}
source $view_file
set met4 [$tech findLayer met4]
# The location of a placed instance is the lower left corner of its rotated outline.
proc to_block {inst x y} {
  lassign [$inst getLocation] location_x location_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $location_x}] [expr {$y + $location_y}]] }
    R90 { return [list [expr {$height - $y + $location_x}] [expr {$x + $location_y}]] }
    R270 { return [list [expr {$y + $location_x}] [expr {$width - $x + $location_y}]] }
    default { utl::error FLW 936 "macro_place: [$inst getName] has orientation [$inst getOrient]" }
  }
}
set blockages 0
foreach name [concat $srams $tiles] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![dict exists $::macro_met4_obstructions [$master getName]]} {
    utl::error FLW 937 "macro_place: no met4 obstruction is listed for [$master getName]"
  }
  # the master outline and every signal pin must land where the database puts them
  set checks [list [list [$inst getBBox] 0 0 [$master getWidth] [$master getHeight]]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [llength [$mterm getMPins]]} {
      set pin [$mterm getBBox]
      lappend checks [list [$iterm getBBox] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
  foreach check $checks {
    lassign $check box x0 y0 x1 y1
    lassign [concat [to_block $inst $x0 $y0] [to_block $inst $x1 $y1]] ax ay bx by
    if {min($ax, $bx) != [$box xMin] || min($ay, $by) != [$box yMin] ||
        max($ax, $bx) != [$box xMax] || max($ay, $by) != [$box yMax]} {
      utl::error FLW 938 "macro_place: the transform of $name misses its outline or pins"
    }
  }
  foreach rect [dict get $::macro_met4_obstructions [$master getName]] {
    lassign $rect x0 y0 x1 y1
    lassign [to_block $inst [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}]] ax ay
    lassign [to_block $inst [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] bx by
    odb::dbObstruction_create $block $met4 [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
      [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
    incr blockages
  }
}
puts "macro_place: $blockages met4 routing blockages laid on the macros"

# met4 blockages over the SRAM supply rings
# The LEF obstruction leaves the met4 ring free, since it is a pin, and the router then
# ran met4 wires across the ring of the rotated SRAMs and left shorts with VDD and VSS
# there (route r1 and the clean rebuild's route). Each side's ring is blocked out to the
# outline, 0.6 um past its inner edge.
set margin [expr {round(0.6 * $dbu)}]
set rings 0
foreach name $srams {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set sides [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
          set side [expr {[$box xMin] + [$box xMax] < $width ? "west" : "east"}]
          dict lappend sides $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[lsort [dict keys $sides]] ne {east west}} {
    utl::error FLW 939 "macro_place: [$master getName] has no met4 ring on both sides"
  }
  dict for {side boxes} $sides {
    set x0s {}; set y0s {}; set x1s {}; set y1s {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend x0s $x0; lappend y0s $y0; lappend x1s $x1; lappend y1s $y1
    }
    set y0 [tcl::mathfunc::min {*}$y0s]
    set y1 [tcl::mathfunc::max {*}$y1s]
    if {$side eq "west"} {
      set x0 0
      set x1 [expr {[tcl::mathfunc::max {*}$x1s] + $margin}]
    } else {
      set x0 [expr {[tcl::mathfunc::min {*}$x0s] - $margin}]
      set x1 $width
    }
    lassign [concat [to_block $inst $x0 $y0] [to_block $inst $x1 $y1]] ax ay bx by
    odb::dbObstruction_create $block $met4 [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
      [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
    incr rings
  }
}
puts "macro_place: $rings met4 blockages laid over the SRAM supply rings"
