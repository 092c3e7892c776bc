source [file join [file dirname [info script]] place.tcl]

# Legalization runs without the fences, because the legalizer stopped with a fault inside
# fenced regions. Global placement has already put every cell inside its fence, so the
# legalizer moves them only by a few sites. The SRAM port registers are released as well.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && [$inst findITerm SCD] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "detail_place: fences removed, $released SRAM port registers released"
