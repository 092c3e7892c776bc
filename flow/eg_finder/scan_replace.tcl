unset_dont_touch [get_cells -hierarchical *]

# muxed scan flip-flops in place of every register
scan_replace

# SRAMs and tiles are registers too, but keep their own test
set plain {}
set scan 0
foreach register [all_registers -edge_triggered] {
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    continue
  }
  if {[llength [get_pins -quiet [get_full_name $register]/SCE]]} {
    incr scan
  } else {
    lappend plain [get_full_name $register]
  }
}
puts "scan_replace: $scan scan flip-flops"
if {[llength $plain]} {
  utl::error FLW 960 "scan_replace: [llength $plain] registers without scan, first [lindex $plain 0]"
}

# Swapping the masters drops the register pins that the crossing exceptions name, which
# would leave those exceptions on every path from the clock. They are removed, and the
# constraints are read again on the scan flip-flops.
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [get_ports {rst_n ctrl_rst_n}]
read_sdc $::env(FLOW_SDC)
