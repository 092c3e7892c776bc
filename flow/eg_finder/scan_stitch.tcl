set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pins are fixed, so the flow skips its placement without pins and the cells have no
# place yet. A coarse placement is made here only to order the chains.
global_placement -density [place_density_with_lb_addon] -overflow 0.3

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops of the top by clock domain, the tiles keep their own chains
set domains {}
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [lindex [get_pins -of_objects $register -filter "is_clock == 1"] 0]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 962 "scan_stitch: [$inst getName] has [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [get_name $clocks] [list $inst $x $y]
}

# Each chain is ordered from its scan input to the nearest flip-flop not yet taken, so
# that it stays inside the strip or channel of its units and leaves it once.
proc nearest_order {flops start} {
  lassign $start x y
  set left $flops
  set members {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend members $flop
    lassign $flop inst x y
  }
  return $members
}

proc port_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie net left without loads goes, with the tie cells and buffers that drive it. At the
# top synthesis ties the scan outputs through a buffer, and a driven net that kept the
# port's name was written out as a second driver of the port.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# The last flip-flop drives scan_out, so it must drive no other port and must not be the
# first stage of a synchronizer, whose metastable output would reach the tester.
proc stitch {index flops} {
  set block [ord::get_db_block]
  set members [nearest_order $flops [port_location "scan_in\[$index\]"]]
  set last [expr {[llength $members] - 1}]
  while {[[output_net [lindex $members $last 0]] getBTerms] ne "" ||
         [string match */stage1* [[lindex $members $last 0] getName]]} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set scan_enable [port_net scan_en]
  set previous [port_net "scan_in\[$index\]"]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # the RTL ties scan_out low until the chain exists
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_dead_net $tied
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $index from scan_in\[$index\] to scan_out\[$index\], [llength $members] flip-flops"
}

# Chains 8 and 9 share the core domain, 8 in the link column and its widened part west
# of tile 0, 9 in the other strips and channels, and chain 10 is the control domain.
foreach clock {clk ctrl_clk} {
  if {![dict exists $domains $clock]} {
    utl::error FLW 963 "scan_stitch: no scan flip-flop on $clock"
  }
}
if {[llength [dict keys $domains]] != 2} {
  utl::error FLW 964 "scan_stitch: clock domains [dict keys $domains], clk and ctrl_clk expected"
}
source [file join [file dirname [info script]] regions.tcl]
set link_column_x1 [expr {round($sram_x0 * $dbu)}]
set link_north_x1 [expr {round($tile_x0 * $dbu)}]
set link_north_y0 [expr {round(($tile_y0 - $tile_halo - 0.04) * $dbu)}]
set link_north_y1 [expr {round($tile_y1 * $dbu)}]
set link_flops {}
set other_flops {}
foreach flop [dict get $domains clk] {
  lassign $flop inst x y
  if {$x < $link_column_x1 || ($x < $link_north_x1 && $y > $link_north_y0 && $y < $link_north_y1)} {
    lappend link_flops $flop
  } else {
    lappend other_flops $flop
  }
}
stitch 8 $link_flops
stitch 9 $other_flops
stitch 10 [dict get $domains ctrl_clk]

# scan enable tree
# The enable reaches every scan flip-flop, and timing-driven placement spent over ten minutes
# buffering a net of 5,000 loads. One buffer now drives the flip-flops of each 80 um bin,
# and repair only has to buffer the few hundred bin drivers.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set bin [expr {80 * $dbu}]
set bins {}
set scan_enable [port_net scan_en]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getMTerm] getName] ne "SCE" || [[$iterm getInst] findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
}
set index 0
dict for {key iterms} $bins {
  set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$index"]
  set net [odb::dbNet_create $block "scan_enable_$index"]
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm X] connect $net
  incr index
}
global_connect
puts "scan_stitch: scan enable through $index bin buffers"
