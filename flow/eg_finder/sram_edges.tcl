# Each SRAM keeps a free met4 strip, 0.62 um wide, between its west and east edges and the
# obstruction, and its met4 pins sit in that strip. The router runs pin wires along the strip,
# 0.37 um from the obstruction, which it reads as separate narrow rectangles; sign-off merges
# them into one wide shape and wants the wide-metal spacing there (74 met4 spacing markers on
# clean rebuild 2, two for each of 37 nets). This lays met4 blockages in the strips between the
# pins, each kept sram_edge_margin from a pin, so that a pin is reached across the edge, and
# returns the SRAM nets whose met4 wires overlap a blockage. Strips that are there already are
# not laid again.
set ::sram_edge_margin 0.5

proc sram_edge_blockages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set met4 [[$block getTech] findLayer met4]
  set margin [expr {round($::sram_edge_margin * $dbu)}]
  set minimum [expr {round(0.5 * $dbu)}]

  set obstructions {}
  set existing [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }

  set strips {}
  set sram_nets [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *sram* [[$inst getMaster] getName]]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set sram_nets [$net getName] 1
      }
    }
    lassign [list [$macro xMin] [$macro yMin] [$macro xMax] [$macro yMax]] x0 y0 x1 y1

    # the strip on each side ends at the nearest obstruction inside the macro
    set west $x1
    set east $x0
    foreach box $obstructions {
      lassign $box bx0 by0 bx1 by1
      # a strip laid before starts or ends at the macro edge, the macro's own obstruction never
      if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1 && $bx0 != $x0 && $bx1 != $x1} {
        set west [expr {min($west, $bx0)}]
        set east [expr {max($east, $bx1)}]
      }
    }
    if {$west - $x0 > 2 * $dbu || $x1 - $east > 2 * $dbu} {
      utl::error FLW 960 "sram_edges: no obstruction near the edges of [$inst getName]"
    }

    foreach side {west east} {
      if {$side eq "west"} {
        set sx0 $x0
        set sx1 $west
      } else {
        set sx0 $east
        set sx1 $x1
      }
      set pins {}
      foreach iterm [$inst getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMax] > $sx0 && [$pin xMin] < $sx1} {
          lappend pins [list [expr {[$pin yMin] - $margin}] [expr {[$pin yMax] + $margin}]]
        }
      }
      if {$pins eq ""} {
        utl::error FLW 961 "sram_edges: no pin on the $side edge of [$inst getName]"
      }
      set y $y0
      foreach span [lsort -integer -index 0 $pins] {
        lassign $span py0 py1
        if {$py0 - $y >= $minimum} {
          lappend strips [list $sx0 $y $sx1 $py0]
        }
        set y [expr {max($y, $py1)}]
      }
      if {$y1 - $y >= $minimum} {
        lappend strips [list $sx0 $y $sx1 $y1]
      }
    }
  }
  # the route stage lays them before its first route, and the ECO stage finds them there
  set added 0
  foreach strip $strips {
    if {![dict exists $existing $strip]} {
      odb::dbObstruction_create $block $met4 {*}$strip
      incr added
    }
  }

  # SRAM nets with a met4 wire across a new blockage
  set nets {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach name [dict keys $sram_nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {[$segment isVia] || [$shape cget -layer] ne $met4} {
          continue
        }
        foreach strip $strips {
          lassign $strip sx0 sy0 sx1 sy1
          if {[$segment xMax] > $sx0 && [$segment xMin] < $sx1 && [$segment yMax] > $sy0 && [$segment yMin] < $sy1} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} {
      lappend nets $name
    }
  }
  puts "sram_edges: [llength $strips] met4 blockages along the SRAM edges ($added new), [llength $nets] nets across them"
  return $nets
}
