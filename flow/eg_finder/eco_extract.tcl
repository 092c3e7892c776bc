# Parasitics of a routed database by corner, in a session that writes no database, because
# extraction drops the router's patches from the wires and the detailed router then stops
# on them (DRT-1010). ECO_DB names the database and ECO_SPEF the files' stem.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env([string toupper $corner]_RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
