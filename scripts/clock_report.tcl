# CLOCK SLEW AT THE SINKS
# make clock-report runs this through ORFS on the stage REPORT_STAGE (default 4_cts), with the wires
# estimated from placement, or from global routes when the stage has them. Sign-off holds every clock
# pin to 60 ps at TT; the flow has the SS and FF corners only, so the SS figure is shown beside the
# limit as an upper bound. It also lists the widest leaf nets of the tree, the usual cause.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 4_cts
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  # As the tree was built: clock wires at M5's resistance, not the platform's default
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 60.0

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && [$master getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked] && !([$master getType] eq "BLOCK" && [[$iterm getMTerm] getName] eq "clk")} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    lappend sinks [list [get_property $pin slew_max] [$iterm getName] [$iterm getNet]]
  }
}
if {[llength $sinks] == 0} {
  puts "CLOCK REPORT FAIL: no clock pins found"
  exit 1
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set count_over 0
foreach sink $sinks {
  if {[lindex $sink 0] > $limit} {
    incr count_over
  }
}
puts [format "clock pins: %d, worst slew %.1f ps at %s (slow corner, %s); over %.0f ps: %d" [llength $sinks] \
  [lindex $sinks 0 0] [lindex $sinks 0 1] [expr {[grt::have_routes] ? "global routes" : "placement estimate"}] \
  $limit $count_over]
foreach sink [lrange $sinks 0 9] {
  lassign $sink slew name net
  set driver [$net getFirstOutput]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
  }
  puts [format "  %6.1f ps  %-60s net %s, %d pins over %.1f x %.1f um, driver %s" $slew $name [$net getName] \
    [llength [$net getITerms]] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]]
}
# Register clock pins alone, which sign-off judges, by slew
set register_slews {}
foreach sink $sinks {
  set iterm_inst [[$block findITerm [lindex $sink 1]] getInst]
  set master [$iterm_inst getMaster]
  if {[$master getType] ne "BLOCK" && ![string match ICG* [$master getName]]} {
    lappend register_slews [lindex $sink 0]
  }
}
set line "register clock pins: [llength $register_slews];"
foreach bound {30 40 50 60 80} {
  set count 0
  foreach slew $register_slews {
    if {$slew > $bound} {
      incr count
    }
  }
  append line " over $bound ps: $count;"
}
puts $line
set shown 0
foreach sink $sinks {
  set master [[[$block findITerm [lindex $sink 1]] getInst] getMaster]
  if {[$master getType] eq "BLOCK" || [string match ICG* [$master getName]] || $shown >= 8} {
    continue
  }
  lassign $sink slew name net
  set driver [$net getFirstOutput]
  puts [format "  register %6.1f ps  %s, net %s with %d pins, driver %s" $slew $name [$net getName] \
    [llength [$net getITerms]] [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]]
  incr shown
}
puts "CLOCK REPORT DONE"
