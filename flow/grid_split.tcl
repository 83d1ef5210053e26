# M8 STRAPS AROUND THE OTHER NET'S STACKS
# pdngen leaves the mesh grid's M8 straps whole over the rail stacks of the other net, whose M8
# landings (the V8 via's 1.6 um bottom plate and the stack's pad) then short the two supplies at
# every such crossing: run v6's floorplan had 534 of these overlaps. Each strap is cut around them
# with GAP um to spare, and a piece that keeps no via of its own net is dropped, since it would float.
# A strap's end piece without a rail stack of its own net hangs only on a mesh M9 strap, and the last
# mesh strap by the die's east edge reaches nothing else, so end pieces are not cut off: the other
# net's stacks in the way are taken off whole instead.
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

# M8 plates of the rail stacks of NET, that is of its V7 vias
proc rail_plates {net layer} {
  set plates {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M7"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend plates [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $plates
}

proc piece_has_box {boxes p0 p1 y0 y1} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$a0 >= $p0 && $a1 <= $p1 && $b1 > $y0 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Takes off every via of NET whose origin lies in X0..X1, Y0..Y1, and returns how many stacks went
proc remove_stacks {net x0 y0 x1 y1} {
  set origins [dict create]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      lassign [$sbox getViaXY] x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        dict set origins "$x $y" 1
        odb::dbSBox_destroy $sbox
      }
    }
  }
  # pdngen's fill between the stacks' pads goes with them
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] eq "DRCFILL" && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1
          && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
  return [dict size $origins]
}

proc split_m8_straps {gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set m8 [[ord::get_db_tech] findLayer M8]
  set gap [expr {round($gap * $dbu)}]
  set strap_height [expr {round(1.0 * $dbu)}]
  set cut 0
  set dropped 0
  set joined 0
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

        # An end piece without a rail stack of its own is joined to the next piece in where only the
        # other net's stacks (vias and pdngen's fill) stand between them: those stacks go
        set rails [rail_plates [$block findNet $name] $m8]
        foreach end {first last} {
          while {[llength $pieces] > 1} {
            if {$end eq "first"} {
              lassign [lindex $pieces 0] p0 p1
              lassign [lindex $pieces 1] q0 q1
              set g0 $p1
              set g1 $q0
            } else {
              lassign [lindex $pieces end-1] q0 q1
              lassign [lindex $pieces end] p0 p1
              set g0 $q1
              set g1 $p0
            }
            if {[piece_has_box $rails $p0 $p1 $y0 $y1]} {
              break
            }
            set wire 0
            foreach box $foreign {
              lassign $box a0 b0 a1 b1 kind
              if {$a1 > $g0 - $gap && $a0 < $g1 + $gap && $b1 + $gap > $y0 && $b0 - $gap < $y1 && $kind ne "via"
                  && ($a0 < $g0 - $gap || $a1 > $g1 + $gap || $b0 < $y0 - $gap || $b1 > $y1 + $gap)} {
                set wire 1
              }
            }
            if {$wire} {
              break
            }
            incr joined [remove_stacks [$block findNet $other] [expr {$g0 - $gap}] [expr {$y0 - $gap}] [expr {$g1 + $gap}] [expr {$y1 + $gap}]]
            if {$end eq "first"} {
              set pieces [lreplace $pieces 0 1 [list $p0 $q1]]
            } else {
              set pieces [lreplace $pieces end-1 end [list $q0 $p1]]
            }
            set foreign [supply_boxes [$block findNet $other] $m8]
          }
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
  puts "M8 split: $cut straps cut around the other net's stacks, $dropped pieces without a via of their own net dropped, $joined stacks of the other net taken off to keep end pieces joined"
  return $cut
}
