set design $::env(BUMP_DESIGN)
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set step $::env(BUMP_STEP)
set layer_name M9

proc fail {message} {
  puts "BUMPS FAIL: $message"
  exit 1
}

read_db $design
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $scale}]
set die_y0 [expr {[$die yMin] / $scale}]
set die_x1 [expr {[$die xMax] / $scale}]
set die_y1 [expr {[$die yMax] / $scale}]

# STRAPS
# Only full-width straps take a bump; narrow pieces that the grid leaves beside macros do not
set straps(VDD) {}
set straps(VSS) {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    fail "no net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
        continue
      }
      set x0 [expr {[$box xMin] / $scale}]
      set y0 [expr {[$box yMin] / $scale}]
      set x1 [expr {[$box xMax] / $scale}]
      set y1 [expr {[$box yMax] / $scale}]
      if {$x1 - $x0 < 1.0 || $y1 - $y0 < $x1 - $x0} {
        continue
      }
      lappend straps($net_name) [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $straps($net_name)] == 0} {
    fail "no $layer_name straps on $net_name"
  }
}

# BUMP SITES
# Sites lie on a square array from half a pitch inside the die's lower-left corner. VDD and VSS
# alternate in a checkerboard, and the site at that corner is VDD.
set sites {}
for {set i 0} {$die_x0 + ($i + 0.5) * $pitch < $die_x1} {incr i} {
  for {set j 0} {$die_y0 + ($j + 0.5) * $pitch < $die_y1} {incr j} {
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    lappend sites [list $net_name [expr {$die_x0 + ($i + 0.5) * $pitch}] [expr {$die_y0 + ($j + 0.5) * $pitch}]]
  }
}

# FEED POINTS
# A bump's pad joins every strap of its net that it covers, along the whole chord, so points are
# set along each strap's centre line under the pad at the given step, clear of the strap's ends
set radius [expr {$pad / 2.0}]
set points(VDD) {}
set points(VSS) {}
set report {}
foreach site $sites {
  lassign $site net_name x y
  set count 0
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2.0}]
    set offset [expr {abs($centre - $x)}]
    if {$offset > $radius} {
      continue
    }
    set half_chord [expr {sqrt($radius * $radius - $offset * $offset)}]
    set margin [expr {($x1 - $x0) / 2.0}]
    set low [expr {max($y - $half_chord, $y0 + $margin)}]
    set high [expr {min($y + $half_chord, $y1 - $margin)}]
    if {$low > $high} {
      continue
    }
    set steps [expr {max(1, int(ceil(($high - $low) / $step)))}]
    for {set k 0} {$k <= $steps} {incr k} {
      set point_y [expr {$low + ($high - $low) * $k / $steps}]
      lappend points($net_name) [format {["%s", %.3f, %.3f]} $layer_name $centre $point_y]
      incr count
    }
  }
  lappend report [format "%-4s %8.1f %8.1f %6d" $net_name $x $y $count]
}

# REPORT
puts [format "die %.2f x %.2f um, bump pitch %s um, pad %s um, point step %s um" [expr {$die_x1 - $die_x0}] \
  [expr {$die_y1 - $die_y0}] $pitch $pad $step]
puts [format "%-4s %8s %8s %6s" net x y points]
foreach line $report {
  puts $line
}
foreach net_name {VDD VSS} {
  if {[llength $points($net_name)] == 0} {
    fail "no bump of $net_name lands on its straps"
  }
}

# TOML
set stream [open $::env(BUMP_OUT) w]
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $stream "  $point,"
  }
  puts $stream "\]"
}
close $stream
puts "BUMPS DONE: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points in $::env(BUMP_OUT)"
