# LEAF BUFFER SIZES
# The tree builder takes BUFx12 for every buffer, and its leaves drive clusters at most 20 um across,
# so most of them need far less drive; their internal power runs at the clock rate in every mode.
# Each leaf takes the smallest of the sizes given that keeps the clock slew at each of its sinks
# within slew_limit and their arrival within latency_limit of the BUFx12 figures, both in ps at the
# worst corner. Sizes are tried on all leaves at once, so that each leaf is judged with its
# neighbours already changed, and a last pass puts back BUFx12 wherever the choices of others pushed
# a leaf over a limit.
proc clock_leaf_sinks {inst interior} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set buffer [string match BUF* [$master getName]]
    if {[$master getType] eq "BLOCK" || [string match INV* [$master getName]] || $buffer != $interior} {
      return {}
    }
    lappend sinks [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $sinks
}

proc clock_leaf_figures {sinks} {
  set slew 0.0
  set arrival 0.0
  foreach pin $sinks {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return [list $slew $arrival]
}

proc resize_clock_leaves {sizes slew_limit latency_limit {pattern *} {interior 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set wide [$db findMaster BUFx12_ASAP7_75t_R]

  # LEAVES AND THEIR FIGURES WITH BUFx12
  set leaves {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $wide || ![string match $pattern [$inst getName]]} {
      continue
    }
    set sinks [clock_leaf_sinks $inst $interior]
    if {![llength $sinks]} {
      continue
    }
    lappend leaves $inst
    set sink($inst) $sinks
    set before($inst) [clock_leaf_figures $sinks]
  }
  if {![llength $leaves]} {
    if {$pattern eq "*"} {
      error "no clock leaf buffers found"
    }
    puts "Clock leaves named $pattern: none"
    return
  }

  proc within {inst} {
    upvar 1 sink sink before before slew_limit slew_limit latency_limit latency_limit
    lassign [clock_leaf_figures $sink($inst)] slew arrival
    return [expr {$slew <= $slew_limit && $arrival - [lindex $before($inst) 1] <= $latency_limit}]
  }

  # SIZES, SMALLEST FIRST
  set open $leaves
  foreach size $sizes {
    set master [$db findMaster $size]
    if {$master eq "NULL"} {
      error "no cell $size"
    }
    foreach inst $open {
      $inst swapMaster $master
    }
    set kept {}
    set rejected {}
    foreach inst $open {
      if {[within $inst]} {
        lappend kept $inst
      } else {
        lappend rejected $inst
      }
    }
    foreach inst $rejected {
      $inst swapMaster $wide
    }
    puts [format "Clock leaves at %s: %d of %d tried" $size [llength $kept] [llength $open]]
    set open $rejected
  }

  # LAST PASS
  for {set round 1} {$round <= 3} {incr round} {
    set back 0
    foreach inst $leaves {
      if {[$inst getMaster] ne $wide && ![within $inst]} {
        $inst swapMaster $wide
        incr back
      }
    }
    puts "Clock leaves put back to BUFx12, round $round: $back"
    if {!$back} {
      break
    }
  }

  set worst_slew 0.0
  set worst_shift 0.0
  set earliest_shift 0.0
  set resized 0
  foreach inst $leaves {
    if {[$inst getMaster] eq $wide} {
      continue
    }
    lassign [clock_leaf_figures $sink($inst)] slew arrival
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_shift [expr {max($worst_shift, $arrival - [lindex $before($inst) 1])}]
    set earliest_shift [expr {min($earliest_shift, $arrival - [lindex $before($inst) 1])}]
    incr resized
  }
  puts [format "Clock buffers resized: %d of %d, worst sink slew %.1f ps, arrival shifts %.1f to %.1f ps" \
    $resized [llength $leaves] $worst_slew $earliest_shift $worst_shift]
  if {$worst_slew > $slew_limit || $worst_shift > $latency_limit} {
    error "a resized clock leaf left a sink's slew above $slew_limit ps"
  }
}
