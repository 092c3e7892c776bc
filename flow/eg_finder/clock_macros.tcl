source [file join [file dirname [info script]] place.tcl]

# macro clock pins off the tree
# The tree builder takes the tiles' 2.2 ns of internal latency from their Liberty views and
# balances every other sink against it, which put ten clkbuf_16 delay buffers ahead of the
# top's registers. It also hangs the SRAMs on the same macro tree. The tile and SRAM clock
# pins are therefore disconnected here, and clock_tree.tcl gives them branches of their
# own once the tree is built.
set ::clock_macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pin branch} {
    eg_tile clk tile
    sky130_sram_1kbyte_1rw1r_32x256_8 clk0 sram_write
    sky130_sram_1kbyte_1rw1r_32x256_8 clk1 sram_read
  } {
    if {![string match $pattern $master]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 871 "clock_macros: [$inst getName]/$pin is not connected"
    }
    lappend ::clock_macro_pins [list $branch [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

foreach branch {tile sram_write sram_read} {
  set count [llength [lsearch -all -index 0 $::clock_macro_pins $branch]]
  if {$count == 0} {
    utl::error FLW 872 "clock_macros: no clock pin found for the $branch branch"
  }
  puts "clock_macros: $count $branch clock pins taken off the tree"
}
