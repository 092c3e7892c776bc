source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures {}

# constraints as written, with every warning fatal
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(CHECK_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
foreach warning $sdc_warnings {
  lappend failures "constraint: $warning"
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup: [lindex [split $setup_report \n] 0]"
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "unplaced: [$inst getName]"
  }
}

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "checks: [llength $failures] failures on $::env(CHECK_DB) with [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "checks: $::env(CHECK_DB) with [file tail $::env(CHECK_SDC)] passed"
set marker [open $::env(REPORTS_DIR)/checks.passed a]
puts $marker [file tail $::env(CHECK_SDC)]
close $marker
