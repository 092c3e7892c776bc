source [file join [file dirname [info script]] regions.tcl]

# soft blockages at the mouths of the SRAM channels, the east write channel's among them
# The placer fills the channels between the SRAMs, and global routing then overflows where
# they open into the row gap and the distribution strip. The last 20 um at each end of a
# channel is kept free of global placement, while repair may still put buffers there.
set mouth 20.0
set channels [list \
  [list [expr {$sram_x0 + $sram_width}] $sram_x1] \
  [list [expr {$sram_x1 + $sram_width}] $sram_x2] \
  [list [expr {$sram_x2 + $sram_width}] $sram_x3] \
  [list [expr {$sram_x3 + $sram_width}] $core_x1]]
foreach row_y $sram_row_y {
  set top [expr {$row_y + $sram_height}]
  foreach channel $channels {
    lassign $channel x0 x1
    create_blockage -region [list $x0 $row_y $x1 [expr {$row_y + $mouth}]] -soft
    create_blockage -region [list $x0 [expr {$top - $mouth}] $x1 $top] -soft
  }
}
puts "channel_mouths: [llength [$block getBlockages]] soft blockages"
