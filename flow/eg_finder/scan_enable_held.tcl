# POST_RESIZE hook of the top: scan_en is held at 0 again, as the function constraints
# have it (scan_enable_free.tcl gives the reason it was lifted).
set_case_analysis 0 [get_ports scan_en]
set driver_count 0
foreach iterm [[[ord::get_db_block] findNet scan_en] getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    incr driver_count
  }
}
puts "scan_enable: the scan_en port net has $driver_count loads after repair_design"
