# Slack of the frozen routed top with the tile views of TILE_ABSTRACT_DIR, from the top's own
# extracted parasitics. ECO_TOP_DIR holds the frozen top and ECO_STEM names the log's figures.
# With ECO_TOP_LIMIT set, a slack below it at either corner stops the session, since the top
# then needs a repair round of its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_TOP_DIR)/6_final.odb
read_sdc $::env(ECO_TOP_DIR)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_TOP_DIR)/5_4_eco_after_$corner.spef
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: $::env(ECO_STEM) top with the tile views of $::env(TILE_ABSTRACT_DIR)"
puts "eco: $::env(ECO_STEM) setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through [get_pins u_tile*/*] -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -through [get_pins u_tile*/*] -format end -group_path_count 3
}
report_tns -digits 3
set stream [open $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_STEM).txt w]
puts $stream "tile views $::env(TILE_ABSTRACT_DIR)"
puts $stream "setup [format %.3f $setup] ns"
puts $stream "hold [format %.3f $hold] ns"
close $stream

if {[info exists ::env(ECO_TOP_LIMIT)] && ($setup < $::env(ECO_TOP_LIMIT) || $hold < $::env(ECO_TOP_LIMIT))} {
  utl::error FLW 910 "eco: the top misses timing with these tile views and needs a repair round"
}
