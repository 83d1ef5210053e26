# M5 STRIPES OVER THE SRAMS (after pdngen)
# Sign-off's IR analysis feeds each SRAM's current into the node of its supply pins nearest the
# macro's centre, so in run v3 the 2.5 mW of SRAM 0 climbed from one M4 stripe through the two stacks
# where that stripe crosses an M9 strap of its net, and the M5-M6 level of each stack holds a single
# cut (the platform's via rule allows one where the M5 pad is wider than a wire). VSS dropped 4.13%
# there: 28.9 mV for 3.6 mA, about 8 ohm, of which those single cuts (11.8 ohm each) are the most.
# Here an M5 stripe under each M9 strap that lies wholly over an SRAM joins the M5 pads of all the
# stacks under that strap, one for each of the SRAM's 55 stripes of the net, so that the current
# shares all their cuts. The M5 tracks under a strap are already cut by those pads every 0.768 um, so
# signals lose no track. A strap less than 0.5 um inside the SRAM's edge gets no stripe, so that no
# stripe covers the pins on the west or east edge from above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set edge_margin [expr {round(0.5 * $dbu)}]
set end_margin [expr {round(1.0 * $dbu)}]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set per_sram 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$net getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
          continue
        }
        # The VDD straps start 0.38 um above the core's lower edge, where the lowest SRAMs stand
        if {[$sbox xMin] >= [$box xMin] + $edge_margin && [$sbox xMax] <= [$box xMax] - $edge_margin
            && [$sbox yMin] <= [$box yMin] + $end_margin && [$sbox yMax] >= [$box yMax] - $end_margin} {
          lappend straps [list [$sbox xMin] [$sbox xMax] [expr {max([$sbox yMin], [$box yMin])}] \
            [expr {min([$sbox yMax], [$box yMax])}]]
        }
      }
    }
    foreach strap [lsort -unique $straps] {
      lassign $strap x0 x1 y0 y1
      odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
      incr per_sram
      incr added
    }
  }
  puts "SRAM [$inst getName]: $per_sram M5 stripes under its M9 straps"
  if {$per_sram < 4} {
    error "SRAM [$inst getName]: only $per_sram M9 straps lie wholly over it, 4 expected"
  }
}
puts "M5 stripes over the SRAMs: $added"
