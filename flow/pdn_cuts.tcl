# V5 CUTS OF THE SRAM STACKS
# The stacks from the SRAMs' M4 stripes to the M9 straps have rows of cuts on V4 and V6 to V8, but a
# single V5 cut: the platform's generated rule for V5 spaces its cuts so that routing vias stay
# single. Sign-off feeds each SRAM's current into its stripes near the macro's centre, so that one
# cut (11.8 ohm) sits in series with each stack; in an own probe on run v5's database, a quarter of
# the V5 resistance took the VSS drop at SRAM 0 from 3.57% to 3.16% (runs/power-grid.rst).
#
# Sourced after pdngen (POST_PDN_TCL). Each such single cut is replaced by a via of our own: the
# same M5 and M6 landings as the V4 and V6 arrays of the stack (so no metal is added), and a row of
# V5 cuts at the stack's cut pitch inside them. The row keeps the deck's rules: cuts 24 x 32 nm as in
# the platform's VIA56, at least 11 nm inside the M5 landing at both ends (V5.M5.EN.1), as tall as
# the M6 landing (V5.M6.AUX.2), and 90 nm apart (V5.S.1-2-3 asks 33).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set v5 [$tech findLayer V5]
set cut_pitch [expr {round(0.114 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]

# Cut size from the platform's single-cut via
set cut_box {}
foreach box [[$tech findVia VIA56] getBoxes] {
  if {[$box getTechLayer] eq $v5} {
    set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$cut_box eq {}} {
  error "pdn_cuts: no V5 cut in the platform's VIA56"
}
lassign $cut_box cut_x0 cut_y0 cut_x1 cut_y1

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend srams [$inst getBBox]
  }
}

proc pdn_cuts_via_of {sbox} {
  if {[$sbox getBlockVia] ne "NULL"} {
    return [$sbox getBlockVia]
  }
  return [$sbox getTechVia]
}

# Box on LAYER of the via at SBOX, relative to the via's origin
proc pdn_cuts_landing {sbox layer} {
  foreach box [[pdn_cuts_via_of $sbox] getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set made [dict create]
set replaced 0
set cuts_total 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    # Via sboxes by their origin
    set at [dict create]
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend at [join [$sbox getViaXY] ,] $sbox
      }
    }
    dict for {xy sboxes} $at {
      lassign [split $xy ,] x y
      set inside 0
      foreach box $srams {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set single {}
      set lower {}
      set upper {}
      foreach sbox $sboxes {
        set via [pdn_cuts_via_of $sbox]
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M5"} {
          set single $sbox
        } elseif {$bottom eq "M4"} {
          set lower $sbox
        } elseif {$bottom eq "M6"} {
          set upper $sbox
        }
      }
      if {$single eq {} || $lower eq {} || $upper eq {}} {
        continue
      }
      set cuts 0
      foreach box [[pdn_cuts_via_of $single] getBoxes] {
        if {[$box getTechLayer] eq $v5} {
          incr cuts
        }
      }
      if {$cuts != 1} {
        continue
      }
      set m5_box [pdn_cuts_landing $lower $m5]
      set m6_box [pdn_cuts_landing $upper $m6]
      if {$m5_box eq {} || $m6_box eq {}} {
        error "pdn_cuts: stack at $xy on $net_name has no M5 or M6 landing"
      }
      lassign $m5_box a0 b0 a1 b1
      lassign $m6_box c0 d0 c1 d1
      # Cuts inside both landings, the enclosure in from the ends of the shorter one
      set left [expr {max($a0, $c0) + $enclosure - $cut_x0}]
      set right [expr {min($a1, $c1) - $enclosure - $cut_x1}]
      set count [expr {($right - $left) / $cut_pitch + 1}]
      if {$count < 2 || $d1 - $d0 != $cut_y1 - $cut_y0} {
        continue
      }
      set key "$m5_box/$m6_box/$count"
      if {![dict exists $made $key]} {
        set via [odb::dbVia_create $block "mrd_sram_v5_[dict size $made]_${count}"]
        odb::dbBox_create $via $m5 {*}$m5_box
        odb::dbBox_create $via $m6 {*}$m6_box
        set start [expr {($left + $right - ($count - 1) * $cut_pitch) / 2}]
        for {set i 0} {$i < $count} {incr i} {
          set cx [expr {$start + $i * $cut_pitch}]
          odb::dbBox_create $via $v5 [expr {$cx + $cut_x0}] $cut_y0 [expr {$cx + $cut_x1}] $cut_y1
        }
        dict set made $key $via
      }
      set type [$single getWireShapeType]
      odb::dbSBox_destroy $single
      odb::dbSBox_create $swire [dict get $made $key] $x $y $type
      incr replaced
      incr cuts_total $count
    }
  }
}
if {$replaced == 0} {
  error "pdn_cuts: no single-cut V5 via found in the SRAM stacks"
}
puts "pdn_cuts: $replaced SRAM stacks given rows of V5 cuts, $cuts_total cuts, [dict size $made] via shapes"

# Wider M9 straps, and M8 straps cut around the other net's stacks
source flow/pdn_straps.tcl
