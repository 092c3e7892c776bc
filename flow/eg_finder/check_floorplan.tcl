# the met5 blockages that kept the regular straps off the SRAM rows (pdn.tcl) go again
if {![info exists ::pdn_strap_blockages] || [llength $::pdn_strap_blockages] != 2} {
  utl::error FLW 951 "floorplan: the met5 strap blockages of pdn.tcl are missing"
}
foreach blockage $::pdn_strap_blockages {
  odb::dbObstruction_destroy $blockage
}
set ::pdn_strap_blockages {}

# every supply net joined up, from the pins down to the rails and macro pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# every SRAM supply bar and every tile strap carries vias from the met5 straps over it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sky130_sram_1kbyte_1rw1r_32x256_8 eg_tile}} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias < 2} {
      utl::error FLW 950 "floorplan: [$inst getName] has $vias vias on $net"
    }
  }
}
puts "floorplan: supply grid checked"

source [file join [file dirname [info script]] tile_channels.tcl]
check_tile_channels [ord::get_db_block] 40.0
