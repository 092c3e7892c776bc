# usage: tclsh kit_views.tcl OUTPUT_DIR
# Writes run-time copies of the SRAM views that the flow reads in place of the kit's own.

set output [lindex $argv 0]
if {$output eq ""} {
  puts stderr "usage: kit_views.tcl OUTPUT_DIR"
  exit 2
}
set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

proc read_file {path} {
  if {![file exists $path]} {
    puts stderr "kit_views: missing $path"
    exit 1
  }
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "kit_views: wrote $path"
}

# The 0.04 ns slew limit on the pins is met by no driver at the slow corner and stops
# repair_design, so it is dropped here and a max transition is set in the SDC.
set liberty [read_file $kit/lib/${macro}_TT_1p8V_25C.lib]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty]
if {!$removed} {
  puts stderr "kit_views: no 0.04 ns pin limit found in the SRAM Liberty"
  exit 1
}
write_file $output/${macro}_TT_1p8V_25C.lib $liberty

# The LEF gives no gate area, so the router can leave long nets into the SRAM over the
# antenna ratio. Every input pin gets the gate area that the repair step can work against.
set lef [read_file $kit/lef/$macro.lef]
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
if {!$added} {
  puts stderr "kit_views: no input pins found in the SRAM LEF"
  exit 1
}
write_file $output/$macro.lef $lef
puts "kit_views: $removed pin limits removed, gate area on $added inputs"
