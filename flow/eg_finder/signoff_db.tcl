# The top's database for sign-off, read from the final DEF with the sign-off views of the
# macros: the SRAM LEF of make kit-views and the tile abstract, both with their met4
# obstruction. The flow routes with copies that carry that obstruction as blockages of the
# top instead (route_views.tcl gives the reason), and the final DEF leaves the blockages
# out, so the layout is the same and only the macro views differ.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(KIT_VIEW_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $::env(TILE_ABSTRACT_DIR)/eg_tile.lef
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
set obstructions [llength [$block getObstructions]]
if {$obstructions} {
  utl::error FLW 993 "signoff_db: the final DEF still holds $obstructions routing blockages"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 994 "signoff_db: macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
write_db $::env(RESULTS_DIR)/6_signoff.odb
