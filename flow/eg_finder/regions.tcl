# Region stack of the top, in um. The SRAM and tile sizes are read from their masters, so
# the die follows the tile abstract.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set tile_master [$db findMaster eg_tile]
if {$sram_master eq "NULL" || $tile_master eq "NULL"} {
  utl::error FLW 920 "regions: SRAM or eg_tile master not loaded"
}

# rotated SRAM: the 479.78 um side stands upright
set sram_width [expr {double([$sram_master getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master getWidth]) / $dbu}]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# die margin beyond the core on the west, east and north
set edge_margin 2.76

# west to east
# The write faces of the east SRAMs look east, into a write channel inside the core with
# rows of its own, so that their write registers and the cells on their write nets stand
# beside the pins as those of the other SRAMs do. Until rebuild 8 that channel was a 14 um
# die margin without rows: the write registers of SRAMs 5 and 7 stood in read channel B,
# their din0 nets crossed the SRAM on met5 to pins on the far face, and 48 of the 161 nets
# over the antenna rule at sign-off were those nets, with up to 56 diodes each.
set link_column 200.0
set read_channel 100.0
set write_channel 30.0
set east_write_channel 40.0
set east_channel $edge_margin
set tile_channel_limit 40.0

# south to north
# The south margin lies outside the core and gives the router access to the met3 pins
# on the south faces of the south SRAM row, where rows would be too narrow for taps.
# It also puts the top edge of the south row about 0.8 um above a multiple of 6.9 um, and
# the row gap does the same for the north row, because other offsets overflowed the SRAM
# pin access in global routing.
set south_margin 10.88
set row_gap 44.62
# The distribution strip was 110 um. There the global route's demand on met1 to met3 over
# the two west SRAMs stood above capacity, and trunk nets of the write_clk tree that run
# along the strip went round through the tile row and the north strip (one had 2,580 um of
# wire for 442 um between its pins in rebuild 4's detailed route; hold -4.2 ns at the first
# global route of clean rebuild 5). Six more 6.9 um gcells keep the tile row on the same
# routing grid offset; at 151.4 um the first route read hold -0.02 ns (trial t6a).
set distribution_strip 151.4
set north_strip 110.0

# halos, on every macro side for pin access
set sram_halo 2.0
set tile_halo 2.0

set sram_row_width [expr {4 * $sram_width + 2 * $read_channel + $write_channel}]
set tile_channel [expr {min($tile_channel_limit, ($sram_row_width - 4 * $tile_width) / 3.0)}]
if {$tile_channel < 2 * $tile_halo + 10.0} {
  set tile_channel [expr {2 * $tile_halo + 10.0}]
}
set tile_row_width [expr {4 * $tile_width + 3 * $tile_channel}]

set core_x0 $edge_margin
set core_y0 $south_margin
set core_width [expr {$link_column + max($sram_row_width + $east_write_channel, $tile_row_width)}]
set core_height [expr {2 * $sram_height + $row_gap + $distribution_strip + $tile_height + $north_strip}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $east_channel}]
set die_y1 [expr {$core_y1 + $edge_margin}]

# SRAM columns, each {x orientation}: the write face of R270 is west, of R90 east
set sram_x0 [expr {$core_x0 + $link_column}]
set sram_x1 [expr {$sram_x0 + $sram_width + $read_channel}]
set sram_x2 [expr {$sram_x1 + $sram_width + $write_channel}]
set sram_x3 [expr {$sram_x2 + $sram_width + $read_channel}]
set sram_columns [list [list $sram_x0 R270] [list $sram_x1 R90] [list $sram_x2 R270] [list $sram_x3 R90]]
set sram_row_y [list $core_y0 [expr {$core_y0 + $sram_height + $row_gap}]]

set distribution_y0 [expr {[lindex $sram_row_y 1] + $sram_height}]
set tile_y0 [expr {$distribution_y0 + $distribution_strip}]
set tile_y1 [expr {$tile_y0 + $tile_height}]
# The tile row is narrower than the SRAM rows. It stands flush with the east face of the
# east SRAMs, so that the width left over widens the link column above the SRAM rows. Its
# halo stays inside the core.
set link_extension [expr {max(0.0, $sram_row_width - $tile_row_width - $tile_halo)}]
set tile_x0 [expr {$core_x0 + $link_column + $link_extension}]
