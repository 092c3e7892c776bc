set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The pins are fixed, so the flow skips its placement without pins and the cells have no
# place yet. A coarse placement is made here only to order the chains.
global_placement -density [place_density_with_lb_addon] -overflow 0.3

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no port $name"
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

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  utl::error FLW 932 "scan_stitch: no scan flip-flops"
}

# chains side by side from west to east, each running from the south edge to the north
# edge in bands of 20 um, alternately eastward and westward
set flops [lsort -integer -index 1 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set band [expr {20 * [$block getDbUnitsPerMicron]}]
set scan_enable [port_net scan_en]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend members [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]

  # The last flip-flop must drive no other port, because its output net takes scan_out.
  set last [expr {[llength $members] - 1}]
  while {[[output_net [lindex $members $last 0]] getBTerms] ne ""} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low until the chain exists.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match *conb* [[$tie getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flip-flops"
}
