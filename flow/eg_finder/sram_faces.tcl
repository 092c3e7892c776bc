# rows cut back above the SRAM north faces
# The global router takes a gcell's vertical capacity away on the edge above it when an
# obstruction reaches into the gcell, and each north face ends 0.76 um into a gcell row
# (regions.tcl). Cells there could leave only along the row, and the wire repeaters in it
# overflowed it on clean rebuild 13, so the rows start at the next gcell boundary (15 met2
# pitches from the die origin).
set met2_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met2]]
lassign [$met2_grid getGridPatternX 0] met2_origin met2_count met2_pitch
set gcell [expr {15 * $met2_pitch}]
set face_halo [expr {round($sram_halo * $dbu)}]
set min_row_width [expr {round(14.0 * $dbu)}]

set cut_rows 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set face [$box yMax]
  set gcell_top [expr {int(ceil(double($face) / $gcell)) * $gcell}]
  set x0 [expr {[$box xMin] - $face_halo}]
  set x1 [expr {[$box xMax] + $face_halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $face || [$row_box yMin] >= $gcell_top ||
        [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set row_x1 [$row_box xMax]
    odb::dbRow_destroy $row
    incr cut_rows

    set west_sites [expr {max(0, ($x0 - $row_x) / $spacing)}]
    if {$west_sites * $spacing >= $min_row_width} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $spacing)) * $spacing}]
    set east_sites [expr {max(0, ($row_x1 - $east_x) / $spacing)}]
    if {$east_sites * $spacing >= $min_row_width} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
puts "sram_faces: $cut_rows row pieces cut back over the SRAM north faces"
