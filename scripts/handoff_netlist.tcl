read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(HANDOFF_TOP)} {
  puts "handoff_netlist: FAIL, the database holds [$block getName], not $::env(HANDOFF_TOP)"
  exit 1
}

# fill and tap cells have no signal pin and stay out of both netlists
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(HANDOFF_OUT).v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT).pg.v
puts "handoff_netlist: [llength [$block getInsts]] instances, left out [lsort $physical]"
