# M9 STRAPS AT 2.0 UM AND M8 STRAPS AROUND THE OTHER NET'S STACKS
# Sourced after pdngen by flow/pdn_cuts.tcl (POST_PDN_TCL), so that the floorplan's grid is the final
# one. Drawn at 2.0 um by pdngen itself, the pair in the channel between the SRAM columns fills the
# channel and pdngen cannot repair its rails (PDN-0179), so the straps are widened here instead.
#
# The M9 straps go from 1.6 um to 2.0 um, the widest that the rule deck allows (M9.W.5). Each strap
# grows on the side away from its nearest neighbour, so that the 1.0 um between the straps of a pair
# (M9.S.8 for straps this wide) stays, and the gap between pairs goes from 2.48 to 1.68 um. The V8
# cuts below stay where they are.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m9 [$tech findLayer M9]
set grid_width [expr {round(2.0 * $dbu)}]
set grid_space [expr {round(1.0 * $dbu)}]
source flow/notch.tcl
set grid_notch [notch_box $block]
set grid_die [$block getDieArea]

# Every M9 shape of the supplies, straps and via landings alike
set grid_shapes {}
set grid_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[$sbox getTechLayer] ne $m9} {
        continue
      }
      lappend grid_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getDY] > [$sbox getDX] && [$sbox getDX] < $grid_width} {
        lappend grid_straps [list $name $swire $sbox]
      }
    }
  }
}

proc grid_overlap {a0 a1 b0 b1} {
  return [expr {min($a1, $b1) > max($a0, $b0)}]
}

# The new box of each strap: it grows towards the wider gap, and that gap must keep the spacing
# however the neighbour on its far side grows
set widened {}
set kept 0
foreach strap $grid_straps {
  lassign $strap name swire sbox
  set x0 [$sbox xMin]
  set y0 [$sbox yMin]
  set x1 [$sbox xMax]
  set y1 [$sbox yMax]
  set grow [expr {$grid_width - ($x1 - $x0)}]
  set left [expr {$x0 - [$grid_die xMin]}]
  set right [expr {[$grid_die xMax] - $x1}]
  foreach shape $grid_shapes {
    lassign $shape a0 b0 a1 b1
    if {![grid_overlap $y0 $y1 $b0 $b1] || ($a0 == $x0 && $a1 == $x1)} {
      continue
    }
    if {$a1 <= $x0} {
      set left [expr {min($left, $x0 - $a1)}]
    } elseif {$a0 >= $x1} {
      set right [expr {min($right, $a0 - $x1)}]
    } elseif {$a0 >= $x0 && $a1 <= $x1} {
      continue
    } else {
      error "M9 straps: M9 shape $shape overlaps the strap at $x0 $y0 $x1 $y1"
    }
  }
  if {$right >= $left} {
    set box [list $x0 $y0 [expr {$x1 + $grow}] $y1]
    set gap $right
  } else {
    set box [list [expr {$x0 - $grow}] $y0 $x1 $y1]
    set gap $left
  }
  lassign $box n0 m0 n1 m1
  if {$gap - 2 * $grow < $grid_space || $n0 < [$grid_die xMin] || $n1 > [$grid_die xMax]
      || ([grid_overlap $n0 $n1 [lindex $grid_notch 0] [lindex $grid_notch 2]]
          && [grid_overlap $m0 $m1 [lindex $grid_notch 1] [lindex $grid_notch 3]])} {
    incr kept
    continue
  }
  lappend widened [list $name $swire $sbox $box]
}

# The straps are the block's supply pins: each pin box that equals a strap takes its new box
set new_box [dict create]
foreach item $widened {
  lassign $item name swire sbox box
  dict set new_box "$name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]" $box
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $m9 {*}$box $type
}
set pins_widened 0
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    set boxes {}
    set changed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set key "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        if {[$box getTechLayer] eq $m9 && [dict exists $new_box $key]} {
          lappend boxes [list [$box getTechLayer] {*}[dict get $new_box $key]]
          incr changed
        } else {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$changed == 0} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach box $boxes {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$box
      $bpin setPlacementStatus FIRM
    }
    incr pins_widened $changed
  }
}
if {[llength $widened] == 0 && [llength $grid_straps] > 0} {
  error "M9 straps: none of the [llength $grid_straps] M9 straps narrower than 2.0 um could be widened"
}
puts "M9 straps: [llength $widened] M9 straps widened to 2.0 um, $kept left at their width (no room), $pins_widened pin boxes with them"

# M8 straps give way around the other net's stacks
source flow/grid_split.tcl
split_m8_straps 0.2
