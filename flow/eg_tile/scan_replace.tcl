unset_dont_touch [get_cells -hierarchical *]

# muxed scan flip-flops in place of every register
scan_replace

set plain {}
set scan 0
foreach register [all_registers -edge_triggered] {
  if {[llength [get_pins -quiet [get_full_name $register]/SCE]]} {
    incr scan
  } else {
    lappend plain [get_full_name $register]
  }
}
puts "scan_replace: $scan scan flip-flops"
if {[llength $plain]} {
  utl::error FLW 921 "scan_replace: [llength $plain] registers without scan, first [lindex $plain 0]"
}
