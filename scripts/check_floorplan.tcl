# DESIGN
# make runs this through ORFS, which sets the flow's variables. CHECK_STAGE names the database:
# 2_floorplan for the starting utilization, 3_place for the rest.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# The condition is an expression in the caller's variables
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Area of a union of boxes, by the grid of their edges
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap b $boxes { list [lindex $b 0] [lindex $b 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap b $boxes { list [lindex $b 1] [lindex $b 3] }]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      foreach b $boxes {
        if {[overlaps $cell $b]} {
          set area [expr {$area + double([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
          break
        }
      }
    }
  }
  return $area
}

# Area of a polygon's point vector, by the shoelace formula
proc polygon_area {points} {
  set area 0.0
  for {set i 0} {$i < [$points size] - 1} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {$i + 1}]]
    set area [expr {$area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  return [expr {abs($area) / 2}]
}

# THE L
# The core is the L; the die is its bounding rectangle with the margin, and the notch is the die's
# corner beyond the core: the core's top edge ends at its west side, the east edge at its south side
set margin [expr {[$core xMin] - [$die xMin]}]
set top_end [$core xMin]
set east_end [$core yMin]
set corners [[$block getCoreAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
  set x [[$corners get $index] getX]
  set y [[$corners get $index] getY]
  if {$y == [$core yMax]} {
    set top_end [expr {max($top_end, $x)}]
  }
  if {$x == [$core xMax]} {
    set east_end [expr {max($east_end, $y)}]
  }
}
set notch {}
if {$top_end < [$core xMax] && $east_end < [$core yMax]} {
  set notch [list [expr {$top_end + $margin}] [expr {$east_end + $margin}] [$die xMax] [$die yMax]]
}
check {[llength $notch] == 4} "core is an L"
check {[$core xMax] + $margin == [$die xMax] && [$core yMax] + $margin == [$die yMax] && [$core yMin] - $margin == [$die yMin]} \
  "die is the core's bounding box with a margin of [um $margin] um"
lassign $notch notch_x notch_y
set notch_width [expr {double([$die xMax] - $notch_x) / ([$die xMax] - [$die xMin])}]
set notch_height [expr {double([$die yMax] - $notch_y) / ([$die yMax] - [$die yMin])}]
check {abs($notch_width - 0.40) < 0.005 && abs($notch_height - 0.45) < 0.005} \
  "notch is [format %.3f $notch_width] of the width and [format %.3f $notch_height] of the height (0.40, 0.45)"

# SRAMS
# West column mirrored with its pins facing east, east column as drawn with its pins facing west,
# flush with the core's west and south edges, the channel between them as set
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
check {[llength $srams] == 4} "four SRAMs ([llength $srams])"
set west_edge [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] xMin }]]
set south_edge [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
check {$west_edge == [$core xMin] && $south_edge == [$core yMin]} "SRAM block flush with the core's west and south edges"

set halo_x [expr {round($::env(SRAM_KEEPOUT) * $dbu)}]
set halo_y [expr {round($::env(SRAM_KEEPOUT) * $dbu)}]
set sram_keepouts {}
set west_column {}
set east_column {}
foreach inst $srams {
  set bbox [$inst getBBox]
  lappend sram_keepouts [list [expr {max([$bbox xMin] - $halo_x, [$core xMin])}] [expr {max([$bbox yMin] - $halo_y, [$core yMin])}] \
    [expr {[$bbox xMax] + $halo_x}] [expr {[$bbox yMax] + $halo_y}]]

  # Signal pins all lie on one edge; it must face the channel
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
  }
  set pin_side [expr {$pin_x / $pins > ([$bbox xMin] + [$bbox xMax]) / 2.0 ? "east" : "west"}]
  if {[$bbox xMin] == $west_edge} {
    lappend west_column $inst
    check {[$inst getOrient] eq "MY" && $pin_side eq "east"} "[$inst getName] [$inst getOrient], pins face $pin_side (MY, east)"
  } else {
    lappend east_column $inst
    check {[$inst getOrient] eq "R0" && $pin_side eq "west"} "[$inst getName] [$inst getOrient], pins face $pin_side (R0, west)"
  }
}
check {[llength $west_column] == 2 && [llength $east_column] == 2} "two SRAMs in each column"
if {[llength $west_column] && [llength $east_column]} {
  set channel [expr {[[[lindex $east_column 0] getBBox] xMin] - [[[lindex $west_column 0] getBBox] xMax]}]
  check {abs($channel - $::env(SRAM_CHANNEL) * $dbu) < [[[lindex [$block getRows] 0] getSite] getWidth]} \
    "channel between the columns [um $channel] um ($::env(SRAM_CHANNEL))"
}
foreach column [list $west_column $east_column] {
  if {[llength $column] == 2} {
    set boxes [lsort -integer -index 1 [lmap inst $column { list [[$inst getBBox] yMax] [[$inst getBBox] yMin] }]]
    set gap [expr {[lindex $boxes 1 1] - [lindex $boxes 0 0]}]
    check {abs($gap - $::env(SRAM_STACK_GAP) * $dbu) < 1} "gap between the SRAMs of a column [um $gap] um ($::env(SRAM_STACK_GAP))"
  }
}
# Every SRAM signal pin must sit on a track of its layer, or the router cannot reach it: in run v4
# a gap of 0.27 um put the upper SRAMs' M4 pins 30 nm off the 48 nm grid (DRT-0255)
set off_track {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$grid getGridPatternX 0] origin count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $origin) % $step != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check {![llength $off_track]} "SRAM signal pins on their layer's tracks ([llength $off_track] off: [lrange $off_track 0 3])"
set sram_east [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMax }]]
set sram_north [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]

# UTILIZATION
# Standard cells over the L's core less the SRAMs and their keep-outs. The requirements set 53% at
# the start, so it is held at the floorplan; after placement it is reported.
set core_area [polygon_area [[$block getCoreAreaPolygon] getPoints]]
set free_area [expr {$core_area - [union_area $sram_keepouts]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts "core [format %.0f [expr {$core_area / $dbu / $dbu}]] um2, free [format %.0f [expr {$free_area / $dbu / $dbu}]] um2,\
  cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2"
if {$stage eq "2_floorplan"} {
  check {abs($utilization - 53.0) <= 2.0} "starting utilization [format %.1f $utilization]% (53 +- 2)"
} else {
  puts "note  utilization after placement [format %.1f $utilization]%"
}

# KEEP-OUTS
# Nothing of the block in the notch: no cell, row or supply wire, and no pin on its edges (see PINS);
# a hard placement blockage and an obstruction on every routing layer over it
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $notch]} {
    check 0 "instance [$inst getName] in the notch"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $notch]} {
    check 0 "row [$row getName] in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch]} {
        check 0 "supply shape of [$net getName] in the notch"
      }
    }
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set b [box [$blockage getBBox]]
  if {![$blockage isSoft] && [lindex $b 0] <= $notch_x && [lindex $b 1] <= $notch_y && [lindex $b 2] >= [$die xMax]
      && [lindex $b 3] >= [$die yMax]} {
    set blocked 1
  }
}
# The flow adds it after global placement, whose regions it would upset
if {$stage ne "2_floorplan"} {
  check $blocked "hard placement blockage over the notch"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set b [box [$obstruction getBBox]]
  if {[lindex $b 0] <= $notch_x && [lindex $b 1] <= $notch_y && [lindex $b 2] >= [$die xMax] && [lindex $b 3] >= [$die yMax]} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $obstructed} {
    lappend open_layers $layer
  }
}
check {![llength $open_layers]} "obstruction over the notch on every routing layer (open: $open_layers)"

# No standard cell in an SRAM's keep-out
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  foreach keepout $sram_keepouts {
    if {[overlaps [box [$inst getBBox]] $keepout]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "no cell within the SRAM keep-outs ($intruders)"

# PINS
# Sample stream, core clock and reset on the west edge above the SRAMs; decision stream on the south
# edge east of the SRAMs; test pins between them; the ring on the west leg's north edge
proc pin_box {bterm} {
  return [box [[lindex [$bterm getBPins] 0] getBBox]]
}
set decision_west [$die xMax]
foreach bterm [$block getBTerms] {
  if {[string match m_axis_* [$bterm getName]] && [llength [$bterm getBPins]]} {
    set decision_west [expr {min($decision_west, [lindex [pin_box $bterm] 0])}]
  }
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend misplaced "$name (none)"
    continue
  }
  lassign [pin_box $bterm] x0 y0 x1 y1
  set west [expr {$x0 == [$die xMin]}]
  set south [expr {$y0 == [$die yMin]}]
  set north [expr {$y1 == [$die yMax] && $x1 <= $notch_x}]
  switch -glob $name {
    s_axis_* - core_clk - core_rst_n { set ok [expr {$west && $y0 >= $sram_north}] }
    m_axis_* { set ok [expr {$south && $x0 >= $sram_east}] }
    ring_* { set ok $north }
    test_mode - scan_en - scan_in* - scan_out* { set ok [expr {$south && $x0 >= $sram_east && $x1 <= $decision_west}] }
    default { set ok 0 }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
check {![llength $misplaced]} "pins on their sides ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"

# LAYERS
# Signals up to the specification's top layer, supply straps on M1, M2, M8 and M9 with the pins on M9.
# Between them only the landings of via stacks, each under 2 um long.
set limits [open signoff/mrd.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer = "(\w+)"} $limits_text -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits_text -> top_supply_layer
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "flow routes signals up to $::env(MAX_ROUTING_LAYER) ($top_layer)"
set strap_layers {}
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > 2 * $dbu} {
        lappend strap_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_shape [$bpin getBoxes] {
        lappend pin_layers [[$pin_shape getTechLayer] getName]
      }
    }
  }
}
check {[lsort -unique $strap_layers] eq {M1 M2 M8 M9}} "supply straps on [lsort -unique $strap_layers] (M1 M2 M8 M9)"
check {[lsort -unique $pin_layers] eq $top_supply_layer} "supply pins on [lsort -unique $pin_layers] ($top_supply_layer)"
set high_pins 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_shape [$bpin getBoxes] {
      if {[[$pin_shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
check {$high_pins == 0} "no signal pin above $top_layer ($high_pins)"

# Every M9 strap of the supplies, both sets, is a pin box of its own net, since the chip's bumps land
# on all of them and the drop analysis feeds them all
set m9 [$tech findLayer M9]
set straps 0
set unpinned {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin_boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_shape [$bpin getBoxes] {
        if {[$pin_shape getTechLayer] eq $m9} {
          lappend pin_boxes [box $pin_shape]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] ne $m9 || [$shape getDY] <= 2 * [$shape getDX]} {
        continue
      }
      incr straps
      if {[box $shape] ni $pin_boxes} {
        lappend unpinned "$name [um [$shape xMin]]"
      }
    }
  }
}
check {$straps > 0 && ![llength $unpinned]} \
  "every M9 supply strap is a pin of its net ($straps straps, [llength $unpinned] not pins: [lrange $unpinned 0 5])"

# DETECTOR REGION AND SCAN CHAINS
# Both are made after global placement
if {$stage ne "2_floorplan"} {

set region [$block findRegion detector]
check {$region ne "NULL"} "detector region"
if {$region ne "NULL"} {
  set region_box [box [lindex [$region getBoundaries] 0]]
  set standoff [expr {[lindex $region_box 1] - [$core yMin]}]
  check {$standoff <= 10 * $dbu} "detector region [um $standoff] um from the south edge (10 at most)"
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    if {[string match {u_acs[./]*} [$inst getName]] || [string match {u_survivor[./]*} [$inst getName]]} {
      incr members
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      lassign $region_box rx0 ry0 rx1 ry1
      if {$x0 < $rx0 || $y0 < $ry0 || $x1 > $rx1 || $y1 > $ry1} {
        incr outside
      }
    }
  }
  check {$members > 0 && $outside == 0} "u_acs and u_survivor cells inside the region ($outside of $members outside)"
}

# Each chain is traced from its scan_in through the netlist, each flop's QN to the next SI, to its
# scan_out. Buffers on the way are passed, between flops too.
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next_net NULL
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
        set next_net [[$load findITerm Y] getNet]
      }
    }
    set net $next_net
  }
  return NULL
}

proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc follow_buffers {net} {
  while {1} {
    set loads [next_loads $net]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      return $net
    }
  }
}
proc reaches_port {net port} {
  # Every buffer branch is followed, since the last flop's output may also feed logic through buffers
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [next_loads $net] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

set core_registers [lmap cell [all_registers -clock [get_clocks core_clk] -cells -edge_triggered] { [sta::sta_to_db_inst $cell] getName }]
set ring_registers [lmap cell [all_registers -clock [get_clocks ring_clk] -cells -edge_triggered] { [sta::sta_to_db_inst $cell] getName }]
set on_chain [dict create]
set chain_clocks {}
for {set index 0} {$index < 8} {incr index} {
  set net [follow_buffers [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set flops {}
  while {1} {
    # Repair may have buffered a long link, so buffers between two flops are passed too
    set scan_inputs {}
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending link]
      foreach iterm [next_loads $link] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend scan_inputs $iterm
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    if {[llength $scan_inputs] != 1} {
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      break
    }
    dict set on_chain [$inst getName] $index
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clocks {}
  foreach inst $flops {
    if {[$inst getName] in $core_registers} {
      lappend clocks core_clk
    } elseif {[$inst getName] in $ring_registers} {
      lappend clocks ring_clk
    } else {
      lappend clocks none
    }
  }
  set clocks [lsort -unique $clocks]
  lappend chain_clocks $clocks
  check {[llength $flops] > 0 && [reaches_port $net "scan_out\[$index\]"]} \
    "chain $index: scan_in\[$index\] to scan_out\[$index\] through [llength $flops] flops on $clocks"
  if {[llength $flops]} {
    check {![regexp {[./]stage1(\$.*)?$} [[lindex $flops end] getName]]} "chain $index does not end on a synchronizer's first stage"
  }
  foreach inst $flops next [lrange $flops 1 end] {
    if {[regexp {[./]stage1(\$.*)?$} [$inst getName]]} {
      set second [second_stage $inst]
      check {$second ne "NULL" && $next eq $second} "[$inst getName] is followed by its second stage"
    }
  }
}
check {[lsearch -all $chain_clocks core_clk] eq {0 1 2 3 4 5 6} && [lindex $chain_clocks 7] eq "ring_clk"} \
  "seven chains on core_clk and one on ring_clk ($chain_clocks)"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check {[dict size $on_chain] == $scan_flops} "every scan flop on a chain ([dict size $on_chain] of $scan_flops)"

}

if {$failures} {
  error "$failures floorplan checks failed on $stage"
}
puts "Floorplan checks passed on $stage"
