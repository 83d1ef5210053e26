# The notch is the die's corner beyond the L-shaped core. The core's top edge ends at the notch's
# west side and its east edge at the notch's south side, each short of them by the core's margin.
proc notch_box {block} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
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
  if {$top_end >= [$core xMax] || $east_end >= [$core yMax]} {
    error "the core is not an L"
  }
  return [list [expr {$top_end + $margin}] [expr {$east_end + $margin}] [$die xMax] [$die yMax]]
}
