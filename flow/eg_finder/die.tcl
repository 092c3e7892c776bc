source [file join [file dirname [info script]] regions.tcl]

# the site grid keeps the rows and the core edges aligned
set site_width 0.46
set site_height 2.72
set core_x1 [expr {ceil($core_x1 / $site_width - 1e-6) * $site_width}]
set die_x1 [expr {$core_x1 + $east_channel}]
set core_y1 [expr {$core_y0 + ceil(($core_y1 - $core_y0) / $site_height) * $site_height}]
set die_y1 [expr {$core_y1 + $edge_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts "die: $::env(DIE_AREA), core: $::env(CORE_AREA)"
puts [format "die: tile channel %.2f um, SRAM row %.2f um, tile row %.2f um" $tile_channel $sram_row_width $tile_row_width]
