source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_DB) $::env(TIMING_SDC)
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# worst endpoints by kind of path
set registers_in [all_registers -clock_pins]
set registers_out [all_registers -data_pins]
report_checks -from $registers_in -to $registers_out -path_delay max -corner slow -format end -group_path_count 10
report_checks -from [all_inputs] -to $registers_out -path_delay max -corner slow -format end -group_path_count 5
report_checks -from $registers_in -to [all_outputs] -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {fanout} -digits 3
report_checks -from $registers_in -to $registers_out -path_delay max -corner slow -fields {fanout} -digits 3
report_checks -path_delay min -corner fast -format end -group_path_count 5
