# Load-end buffers on long nets, before the repair of the place stage.
#
# The antenna rule of every metal layer holds the side area of a layer's wire on a net to
# 400 times the gate area that it reaches, and to 2,609 to 11,600 times with diffusion on
# the net (PWL of the technology LEF). An SRAM input has 0.06 um2 of gate, so with any
# number of diodes one layer may bring it at most 696 um2 of side area, about 410 um of
# met4, and a register input of 0.13 um2 with one diode about 210 um. On rebuild 8 the route
# stage laid 4,632 diodes and sign-off still found 161 nets over the rule, 145 of them
# already over it after the route stage: almost all were single-load nets with 400 to
# 1,200 um between the pins, the last buffer of the repair beside the source and up to 56
# diodes at the far end, where the diodes also made up most of the slew misses.
#
# So a sink more than SINK_BUFFER_DISTANCE um (default 250) from its driver, on a net of at
# most four sinks, or an SRAM input on a net of at most 16 (the address nets reach four
# SRAMs; on trial t10 their repair buffers stood up to 900 um from the pins and 31 address
# pins were over the rule after the route stage), gets a buffer of its own beside it. The long wire then ends at the
# buffer's input (0.495 um2 for a buf_6, about 800 um of met4 with one diode) and the wire
# to the sink is short. The repair that follows buffers and sizes the long part as before.
# Sinks within SINK_BUFFER_GROUP um (default 40) of one another share a buffer. Clock nets,
# constant nets and the pins of the tiles (whose abstract carries their own gate area and
# diodes) are left out. A buffer joins the placement fence of its sink, and a buffer for an
# SRAM pin stands just outside the macro's halo; detailed placement legalizes them.
proc sink_buffers {distance group_distance cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 960 "sink_buffers: no master $cell"
  }
  set limit [expr {round($distance * $dbu)}]
  set group_limit [expr {round($group_distance * $dbu)}]
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set sinks {}
    set skip 0
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK"} {
        set skip 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$skip || [llength $sinks] == 0 || [llength $sinks] > 16} {
      continue
    }
    set few [expr {[llength $sinks] <= 4}]
    if {$driver ne ""} {
      if {[string match *conb* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      if {!$found} {
        continue
      }
    } elseif {[llength [$net getBTerms]] == 1} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      continue
    }
    # far sinks, grouped with the first far sink within the group distance
    set groups {}
    foreach sink $sinks {
      set inst [$sink getInst]
      set sink_master [[$inst getMaster] getName]
      if {$sink_master eq "eg_tile" || (!$few && $sink_master ne "sky130_sram_1kbyte_1rw1r_32x256_8")} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      if {!$found || abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set joined 0
      set index 0
      foreach group $groups {
        lassign $group group_x group_y members
        if {abs($x - $group_x) + abs($y - $group_y) <= $group_limit} {
          lset groups $index [list $group_x $group_y [concat $members [list $sink]]]
          set joined 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend groups [list $x $y [list $sink]]
      }
    }
    foreach group $groups {
      lappend plans [concat [list $net] $group]
    }
  }

  set count 0
  set sram 0
  foreach plan $plans {
    lassign $plan net x y members
    set first [lindex $members 0]
    set inst [$first getInst]
    if {[[$inst getMaster] isBlock]} {
      # outside the macro and its halo, on the side of the pin
      set box [$inst getBBox]
      set gap [expr {round(4.0 * $dbu)}]
      set west [expr {$x - [$box xMin]}]
      set east [expr {[$box xMax] - $x}]
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      set nearest [tcl::mathfunc::min $west $east $south $north]
      if {$nearest == $west} {
        set x [expr {[$box xMin] - $gap - [$master getWidth]}]
      } elseif {$nearest == $east} {
        set x [expr {[$box xMax] + $gap}]
      } elseif {$nearest == $south} {
        set y [expr {[$box yMin] - $gap - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      incr sram
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set pins {}
    foreach member $members {
      set pin [get_pins -quiet "[[$member getInst] getName]/[[$member getMTerm] getName]"]
      if {$pin eq ""} {
        utl::error FLW 962 "sink_buffers: pin [[$member getInst] getName]/[[$member getMTerm] getName] not found"
      }
      lappend pins $pin
    }
    set name sink_buffer_$count
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name sink_net_$count
    # the command puts the sink's hierarchy before the name and a number after it, so the
    # buffer is found as the new driver of the sink
    set buffer NULL
    set new_net [$first getNet]
    if {$new_net ne "NULL" && $new_net ne $net} {
      foreach iterm [$new_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $cell} {
          set buffer [$iterm getInst]
        }
      }
    }
    if {$buffer eq "NULL"} {
      utl::error FLW 961 "sink_buffers: no buffer $name drives [$inst getName]/[[$first getMTerm] getName] of [$net getName]"
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    incr count
  }
  puts "sink_buffers: $count buffers ($cell) beside sinks more than $distance um from their drivers, $sram of them at SRAM pins"
  return $count
}

set distance [expr {[info exists ::env(SINK_BUFFER_DISTANCE)] ? $::env(SINK_BUFFER_DISTANCE) : 250}]
set group_distance [expr {[info exists ::env(SINK_BUFFER_GROUP)] ? $::env(SINK_BUFFER_GROUP) : 40}]
if {$distance > 0} {
  sink_buffers $distance $group_distance sky130_fd_sc_hd__buf_6
} else {
  puts "sink_buffers: left out (SINK_BUFFER_DISTANCE is 0)"
}
