# M8 STRAPS AROUND THE OTHER NET'S STACKS
# pdngen leaves the mesh grid's M8 straps whole over the rail stacks of the other net, whose M8
# landings (the V8 via's 1.6 um bottom plate and the stack's pad) then short the two supplies at
# every such crossing: run v6's floorplan had 534 of these overlaps. Each strap is cut around them
# with GAP um to spare, and a piece that keeps no via of its own net is dropped, since it would float.
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
              [expr {$y + [$box yMax]}] via]
          }
        }
      } elseif {[$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] wire]
      }
    }
  }
  return $boxes
}

proc split_m8_straps {gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m8 [[ord::get_db_tech] findLayer M8]
  set gap [expr {round($gap * $dbu)}]
  set strap_height [expr {round(1.0 * $dbu)}]
  set cut 0
  set dropped 0
  foreach {name other} {VDD VSS VSS VDD} {
    set own_vias [lsearch -all -inline -index 4 [supply_boxes [$block findNet $name] $m8] via]
    set foreign [supply_boxes [$block findNet $other] $m8]
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m8 || [$sbox getDY] < $strap_height} {
          continue
        }
        set x0 [$sbox xMin]
        set y0 [$sbox yMin]
        set x1 [$sbox xMax]
        set y1 [$sbox yMax]

        # Spans of the strap that the other net's shapes, with the gap, take
        set spans {}
        foreach box $foreign {
          lassign $box a0 b0 a1 b1
          if {$a1 + $gap <= $x0 || $a0 - $gap >= $x1 || $b1 + $gap <= $y0 || $b0 - $gap >= $y1} {
            continue
          }
          lappend spans [list [expr {$a0 - $gap}] [expr {$a1 + $gap}]]
        }
        if {![llength $spans]} {
          continue
        }

        # Pieces between the merged spans
        set pieces {}
        set start $x0
        foreach span [lsort -integer -index 0 $spans] {
          lassign $span s0 s1
          if {$s0 > $start} {
            lappend pieces [list $start [expr {min($s0, $x1)}]]
          }
          set start [expr {max($start, $s1)}]
        }
        if {$start < $x1} {
          lappend pieces [list $start $x1]
        }

        # Own vias may not fall in a cut, and a piece without one is dropped
        foreach box $own_vias {
          lassign $box a0 b0 a1 b1
          if {$b1 <= $y0 || $b0 >= $y1 || $a1 <= $x0 || $a0 >= $x1} {
            continue
          }
          set inside 0
          foreach piece $pieces {
            if {$a0 >= [lindex $piece 0] && $a1 <= [lindex $piece 1]} {
              set inside 1
            }
          }
          if {!$inside} {
            error "M8 split: a $name via at [expr {$a0 / double($dbu)}] [expr {$b0 / double($dbu)}] um lies in a cut of the strap at y = [expr {$y0 / double($dbu)}] um"
          }
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr cut
        foreach piece $pieces {
          lassign $piece p0 p1
          set connected 0
          foreach box $own_vias {
            lassign $box a0 b0 a1 b1
            if {$a0 >= $p0 && $a1 <= $p1 && $b1 > $y0 && $b0 < $y1} {
              set connected 1
              break
            }
          }
          if {$connected} {
            odb::dbSBox_create $swire $m8 $p0 $y0 $p1 $y1 $type
          } else {
            incr dropped
          }
        }
      }
    }
  }
  puts "M8 split: $cut straps cut around the other net's stacks, $dropped pieces without a via of their own net dropped"
  return $cut
}
