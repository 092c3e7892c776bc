# Parasitics and slack of a routed tile, in a session that writes no database, because
# extraction drops the router's patches from the wires and a later detailed route then
# stops on them (DRT-1010). ECO_DB and ECO_SDC name the inputs, ECO_SPEF the files' stem.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env([string toupper $corner]_RCX_RULES)
  write_spef $::env(ECO_SPEF)_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}

puts "eco: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 3
  report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -through [get_nets {owned_valid[0] owned_valid[1]}] -format full -fields {fanout}
