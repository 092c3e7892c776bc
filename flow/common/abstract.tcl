# Timing view of a hardened level for one corner, in a session of its own, because with
# several corners loaded every view took the slow clock-to-output and hid hold misses at
# the top. The constraints are read without their port drivers, because write_timing_model
# would count the clock port's driving cell into every arc.
set corner $::env(ABSTRACT_CORNER)
set rules_key "[string toupper $corner]_RCX_RULES"

define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set source [open $::env(ABSTRACT_SDC) r]
set constraints [read $source]
close $source
set view_sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.view.sdc
set sink [open $view_sdc w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink
read_sdc $view_sdc

# parasitics extracted with the corner's own rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env($rules_key)
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.spef
write_spef $spef
read_spef $spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF)} {
  set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract carries no antenna values, so a long top net into the block could break
  # the antenna rule in the GDS while the top's check passes. Each pin gets the gate area,
  # diffusion and wire area that the block's own database hangs on it.
  set annotate [file join [file dirname [info script]] abstract_antenna.py]
  puts [exec openroad -python -exit $annotate $::env(RESULTS_DIR)/6_final.odb $lef_file $::env(TECH_LEF) 2>@1]
}
