# RAISING LATE REGISTERS ON THE CLOCK TREE
# A register that comes late gets an arrival one stage earlier. Moving its clock pin onto the input
# net of its leaf buffer does that, but that net runs to several leaf buffers, and on run v6 nine
# registers moved there by the routed ECO saw a clock slew of 66.8 ps at TT against sign-off's 60 ps.
# Here a late register gets a leaf buffer of its own instead, fed from the input net of the buffer
# above its leaf, which skips two stages and adds one lightly loaded one. Registers under the same
# feed net share a new leaf where they lie within 20 um of each other. Where the stage above the leaf
# is not a buffer (a clock gate or the root), the pin moves onto the leaf's input net as before, and a
# clock gate that drives that net is sized up.
# Buffers left with no load are taken out, going up the tree.

# Sinks (iterms) split in halves along the wider side until each group is at most limit wide
proc clock_sink_groups {iterms limit} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || max($width, $height) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
  set second [lmap point [lrange $sorted $half end] { lindex $point 2 }]
  return [concat [clock_sink_groups $first $limit] [clock_sink_groups $second $limit]]
}

proc clock_buffer_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# A register moved onto a clock gate's output takes the gate's own drive. Run v7's tree put one on
# the output of an ICGx1 with two other loads over 15.8 um, and its clock slew came out 83.9 ps at SS
# on global routes (sign-off's limit is 60 ps at TT). A gate smaller than ICGx3 that drives such a
# net is sized up to ICGx3, which has the same pins and function.
proc clock_gate_upsize {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  set name [[$gate getMaster] getName]
  if {![regexp {^ICGx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> drive suffix] || $drive >= 3} {
    return ""
  }
  set bigger [[ord::get_db] findMaster ICGx3$suffix]
  if {$bigger eq "NULL" || ![$gate swapMaster $bigger]} {
    error "clock gate [$gate getName] could not be sized from $name to ICGx3$suffix"
  }
  return "clock gate [$gate getName] sized from $name to ICGx3$suffix"
}

# Takes out a buffer whose output drives nothing, and then the buffers above it that this leaves idle
proc clock_drop_idle {buffer} {
  set taken {}
  while {$buffer ne "NULL"} {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    lappend taken [$buffer getName]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set buffer [clock_buffer_driver $input]
  }
  return $taken
}

# clock_pins: register clock iterms to raise. Returns a dict from each register to what was done.
proc raise_clock_pins {clock_pins prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set feeds [dict create]
  set changes [dict create]
  set leaves {}
  foreach pin $clock_pins {
    set leaf [clock_buffer_driver [$pin getNet]]
    if {$leaf eq "NULL"} {
      dict set changes [$pin getInst] "left as it is, since its leaf is not a buffer"
      continue
    }
    set above [clock_buffer_driver [[$leaf findITerm A] getNet]]
    if {$above eq "NULL"} {
      $pin disconnect
      $pin connect [[$leaf findITerm A] getNet]
      set what "clock pin moved above [$leaf getName]"
      set gate [clock_gate_upsize [[$leaf findITerm A] getNet]]
      if {$gate ne ""} {
        append what ", $gate"
      }
      dict set changes [$pin getInst] $what
      lappend leaves [$leaf getName]
      continue
    }
    dict lappend feeds [[$above findITerm A] getNet] [list $pin $leaf $above]
  }
  set serial 0
  dict for {feed entries} $feeds {
    set pins [lmap entry $entries { lindex $entry 0 }]
    foreach group [clock_sink_groups $pins [expr {20 * $dbu}]] {
      while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_${serial}_net] ne "NULL"} {
        incr serial
      }
      set name ${prefix}_$serial
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master $name]
      lassign [group_center $group] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      foreach pin $group {
        set entry [lsearch -inline -exact -index 0 $entries $pin]
        $pin disconnect
        $pin connect $net
        lappend leaves [[lindex $entry 1] getName]
        dict set changes [$pin getInst] "own leaf $name on [$feed getName], above [[lindex $entry 2] getName] and [[lindex $entry 1] getName]"
      }
    }
  }
  foreach leaf_name [lsort -unique $leaves] {
    set leaf [$block findInst $leaf_name]
    if {$leaf eq "NULL"} {
      continue
    }
    set taken [clock_drop_idle $leaf]
    if {[llength $taken]} {
      puts "Clock buffers left idle and taken out: [join $taken {, }]"
    }
  }
  return $changes
}

proc group_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
