source [file join [file dirname [info script]] regions.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: met1 rails, met4 straps between the macros, met5 straps over everything
# The met4 pitch of 13.6 um puts a VDD and a VSS strap into every channel of 12 um or more
# between macro halos, whose short rows would otherwise have floating rails.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.2 -pitch 13.6 -offset 3.4

# met5 over the rotated SRAM supply bars
# Under R90 and R270 the met4 supply bars of the SRAM run horizontally, parallel to met5, so
# no ordinary strap crosses them, and pdngen makes no via from the straps of a macro grid to
# a bar that they overlap lengthwise. Each SRAM row therefore gets top-grid met5 straps laid
# exactly over its bars (vssd1 2.23 um and vccd1 5.63 um from the lower and upper edge).
# They are defined ahead of the regular met5 straps, because pdngen drops the later of two
# straps that clash, so a regular strap too close to a bar is left out.
set sram_bars {}
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        dict lappend sram_bars [$mterm getSigType] [expr {min($centre, $sram_height - $centre)}]
      }
    }
  }
}
set ground [tcl::mathfunc::min {*}[dict get $sram_bars GROUND]]
set power [tcl::mathfunc::min {*}[dict get $sram_bars POWER]]
foreach row_y $sram_row_y {
  set bottom [expr {$row_y - $core_y0}]
  add_pdn_stripe -grid top -layer met5 -width 1.6 -starts_with GROUND -number_of_straps 1 \
    -offset [expr {$bottom + $ground}] -spacing [expr {$power - $ground - 1.6}] -pitch 100
  add_pdn_stripe -grid top -layer met5 -width 1.6 -starts_with POWER -number_of_straps 1 \
    -offset [expr {$bottom + $sram_height - $power}] -spacing [expr {$power - $ground - 1.6}] -pitch 100
}

# The regular met5 straps stand centred on met5 tracks, so that each blocks one track for
# the router and not two. Over the SRAM rows they would join nothing, since the SRAM bars
# have straps of their own, and they would take a quarter of the tracks on which the write
# data crosses the rows: a routing blockage between the bar straps of each row keeps them
# off while the grid is built, and check_floorplan.tcl removes it again. The blockage
# reaches strap_clearance um past the rows at both ends, so that the straps end that far
# from the SRAM faces: ended at the faces, the write data that runs over the rows on their
# tracks came down onto the strap ends (trial t10: two met5 shorts and a spacing marker with
# VDD and VSS at x 200.8 to 201.6 um, beside the west face of g_sram[2]).
set strap_clearance 12.0
set met5 [[ord::get_db_tech] findLayer met5]
set met5_grid [$block findTrackGrid $met5]
lassign [$met5_grid getGridPatternY 0] track_origin track_count track_step
set core_y0_dbu [[$block getCoreArea] yMin]
set first_track [expr {$track_origin + $track_step * int(ceil(($core_y0_dbu + 13.6 * $dbu - $track_origin) / double($track_step)))}]
set strap_offset [expr {double($first_track - $core_y0_dbu) / $dbu}]
set ::pdn_strap_blockages {}
set bar_clearance [expr {$power + 0.8 + 3.0}]
foreach row_y $sram_row_y {
  lappend ::pdn_strap_blockages [odb::dbObstruction_create $block $met5 \
    [expr {round(($sram_x0 - $strap_clearance) * $dbu)}] [expr {round(($row_y + $bar_clearance) * $dbu)}] \
    [expr {round(([lindex $sram_columns 3 0] + $sram_width + $strap_clearance) * $dbu)}] \
    [expr {round(($row_y + $sram_height - $bar_clearance) * $dbu)}]]
}
add_pdn_stripe -grid top -layer met5 -width 1.6 -pitch 27.2 -offset $strap_offset
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# rotated SRAMs, joined through the straps above
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 \
  -orient {R90 R270} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# tiles
# The tile supply pins are met4 straps, and the met5 straps of the top grid pass over them.
define_pdn_grid -name tile -macro -cells eg_tile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid tile -layers {met4 met5}
