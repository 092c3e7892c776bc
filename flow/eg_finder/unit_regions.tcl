source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] channel_mouths.tcl]

# Without regions the placer spread the top units over every channel, and their nets
# then crossed the SRAMs and tiles, where only met5 is free. Each unit is fenced to the
# strip that the data flow gives it, and the registers that face an SRAM are put beside
# its pins. A fence is one rectangle, because global placement works on the bounding box
# of a region and legalization on its boxes.
set halo_gap [expr {$sram_halo + 0.04}]
set control_x1 [expr {$tile_x0 + 200.0}]
set fences [list \
  link [list $core_x0 $core_y0 [expr {$sram_x0 - $halo_gap}] $core_y1] \
  link_north [list $sram_x0 [expr {$tile_y0 - $halo_gap}] [expr {$tile_x0 - $halo_gap}] [expr {$tile_y1 + $halo_gap}]] \
  distribution [list $sram_x0 [expr {$distribution_y0 + $halo_gap}] $core_x1 [expr {$tile_y0 - $halo_gap}]] \
  control [list $sram_x0 [expr {$tile_y1 + $halo_gap}] $control_x1 $core_y1] \
  merge [list $control_x1 [expr {$tile_y1 + $halo_gap}] $core_x1 $core_y1]]

# The FIFOs of the links written to the north SRAM row (5 to 9 and 15 to 19, whose pins
# are in the upper half of the west edge) stand in the widened part of the link column
# west of tile 0. The input registers, the aligner and the rest of buffer_write stay in
# the full-height column beside the west SRAMs.
set north_links {5 6 7 8 9 15 16 17 18 19}
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_link_align/g_link\\?\[(\d+)\\?\]\.u_fifo/} $name -> link] && $link in $north_links} {
    dict lappend members link_north $inst
  } elseif {[regexp {^u_buffer_write/slot_(threshold|fraction)} $name]} {
    # the 320 slot registers feed the slot multiplexer of buffer_read, 20 shared bits feed them
    dict lappend members distribution $inst
  } elseif {[regexp {^(u_link_input|u_link_align)/} $name]} {
    dict lappend members link $inst
  } elseif {[regexp {^u_buffer_write/} $name] && ![regexp {^u_buffer_write/write_data} $name]} {
    dict lappend members link $inst
  } elseif {[regexp {^(u_row_distribution/|u_config_sync/|u_buffer_read/)} $name] && ![regexp {^u_buffer_read/(read_row|read_data)} $name]} {
    dict lappend members distribution $inst
  } elseif {[regexp {^u_merge_sort/} $name]} {
    dict lappend members merge $inst
  } elseif {[regexp {^(u_ctrl_port|u_status_sync)/} $name]} {
    dict lappend members control $inst
  }
}

set fence_area {}
foreach {name box} $fences {
  if {![dict exists $members $name]} {
    utl::error FLW 980 "unit_regions: no cell for the $name fence"
  }
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [dict get $members $name] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set fence_area $name [list $area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# SRAM port registers
# Write register bit b of SRAM k drives din0[b], and read register bit b takes dout1[b].
# Each is placed in the channel beside its pin and held there through global placement;
# the east SRAMs' write registers stand in the east write channel.
proc sram_pin {index pin} {
  set inst [[ord::get_db_block] findInst "u_event_buffer/g_sram\\\[$index\\\].u_sram/u_macro"]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 981 "unit_regions: no pin $pin on SRAM $index"
  }
  return [list [[$inst findITerm $pin] getBBox] [$inst getBBox]]
}

set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]
set origin_x [expr {round($core_x0 * $dbu)}]
set origin_y [expr {round($core_y0 * $dbu)}]
set gap [expr {round($halo_gap * $dbu)}]
set pinned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_buffer_write/write_data\\?\[(\d+)\\?\]} $name -> bit]} {
    lassign [sram_pin [expr {$bit / 32}] "din0\[[expr {$bit % 32}]\]"] pin macro
  } elseif {[regexp {^u_buffer_read/read_row\\?\[(\d+)\\?\]} $name -> bit]} {
    lassign [sram_pin [expr {$bit / 30}] "dout1\[[expr {$bit % 30}]\]"] pin macro
  } elseif {[regexp {^u_buffer_read/read_data\\?\[(\d+)\\?\]} $name -> bit]} {
    lassign [sram_pin [expr {$bit / 32}] "dout1\[[expr {$bit % 32}]\]"] pin macro
  } else {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set west [expr {[$macro xMin] - $gap - $width}]
  set east [expr {[$macro xMax] + $gap}]
  set x [expr {[$pin xMin] - [$macro xMin] < [$macro xMax] - [$pin xMax] ? $west : $east}]
  if {$x < round($core_x0 * $dbu) || $x + $width > round($core_x1 * $dbu)} {
    utl::error FLW 984 "unit_regions: $name would stand outside the core beside its pin"
  }
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  set y [expr {$origin_y + round((([$pin yMin] + [$pin yMax]) / 2.0 - $origin_y) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr pinned
}
# at least the 30 data bits of every SRAM in each direction
if {$pinned < 2 * 8 * 30} {
  utl::error FLW 982 "unit_regions: only $pinned SRAM port registers found"
}
puts "unit_regions: $pinned SRAM port registers beside their pins"

# fence fill as global placement counts it
# The placer takes the area of every fixed cell of the design, the SRAM port registers
# among them, off each fence, so a small fence fills up long before its cells do.
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    set fixed_area [expr {$fixed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
dict for {name figures} $fence_area {
  lassign $figures area box_area
  set fill [expr {$area / ($box_area - $fixed_area)}]
  puts [format "unit_regions: %-12s %6.0f um2 of cells in %6.0f um2, %5.1f%% as placed" $name $area $box_area [expr {100.0 * $fill}]]
  # repair and the clock tree add about a fifth to the cell area
  if {$fill > 0.8 * $::env(PLACE_DENSITY)} {
    utl::error FLW 983 "unit_regions: the $name fence is too full for a placement density of $::env(PLACE_DENSITY)"
  }
}
