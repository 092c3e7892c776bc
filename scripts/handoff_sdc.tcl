foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}

# the sign-off database with its own extraction, which names the hierarchy with its own divider
if {[info exists ::env(HANDOFF_DB)]} {
  read_db $::env(HANDOFF_DB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
  read_spef $::env(HANDOFF_SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
  read_spef $::env(HANDOFF_SPEF)
}

read_sdc $::env(HANDOFF_SDC)

if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "handoff_sdc: reference $clock $pin"
  }
}
puts "handoff_sdc: slack [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
