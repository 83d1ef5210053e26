lassign $argv out design given

# SPECIFICATION LIMITS (percent)
set idle_limit 15
set two_reads_limit 65

# Activity must reach 95% of the pins, clock pins included, or the figures rest on defaults
set annotation_limit 95

set runs {workload two_reads idle}
set keys {parasitics unannotated pins annotated clock_period internal_mw switching_mw leakage_mw cells_mw macro_mw}
set status 0

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# FIGURES
foreach run $runs {
  set stream [open $out/$run/result.txt]
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] >= 2} {
      set figure($run,[lindex $line 0]) [lrange $line 1 end]
    }
  }
  close $stream
  foreach key $keys {
    if {![info exists figure($run,$key)]} {
      fail "no figure $key for the $run run"
    }
    if {$key != "parasitics" && ![string is double -strict $figure($run,$key)]} {
      fail "figure $key of the $run run is not a number: $figure($run,$key)"
    }
  }

  # Standard cells by unit, without the SRAMs, which have their own figure
  if {![file exists $out/$run/units.txt]} {
    fail "no power by unit for the $run run"
  }
  set units($run) {}
  set stream [open $out/$run/units.txt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(.*\S)\s+(\S+) mW$} $line -> unit power] && $unit ne "SRAMs"} {
      lappend units($run) $unit $power
    }
  }
  close $stream
  if {[llength $units($run)] == 0} {
    fail "no power by unit for the $run run"
  }

  # Simulated runs give their window; an activity file taken as it is gives none
  set window($run) {}
  if {$run ni $given && [file exists $out/$run/window.txt]} {
    set stream [open $out/$run/window.txt]
    set window($run) [string trim [read $stream]]
    close $stream
    if {[llength $window($run)] != 3} {
      fail "the $run window is not known"
    }
  }
}

# TABLE
puts ""
puts "Standard-cell power at $::env(POWER_CORNER) of $design, parasitics: $figure(workload,parasitics)"
puts ""
puts [format "%-10s %10s %10s %10s %10s %10s %10s %8s" run internal switching leakage cells SRAMs annotated cycles]
puts [format "%-10s %10s %10s %10s %10s %10s %10s %8s" "" mW mW mW mW mW "pins %" ""]
set notes {}
foreach run $runs {
  set share [expr {$figure($run,pins) > 0 ? 100.0 * $figure($run,annotated) / $figure($run,pins) : 0.0}]
  set cycles [expr {[llength $window($run)] == 3 ? [lindex $window($run) 2] : "given"}]
  puts [format "%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.1f %8s" $run $figure($run,internal_mw) \
    $figure($run,switching_mw) $figure($run,leakage_mw) $figure($run,cells_mw) $figure($run,macro_mw) $share $cycles]
  if {$figure($run,unannotated) > 0} {
    lappend notes "$run: $figure($run,unannotated) drivers of loaded nets have no parasitics in the SPEF"
    set status 1
  }
  if {$share < $annotation_limit} {
    lappend notes "$run: $figure($run,annotated) of $figure($run,pins) pins annotated, below $annotation_limit%"
    set status 1
  }

  # The runs must clock the core at the constraint's period, within 1%
  if {[llength $window($run)] == 3} {
    lassign $window($run) open close cycles
    set period [expr {double($close - $open) / $cycles}]
    if {abs($period - $figure($run,clock_period)) > 0.01 * $figure($run,clock_period)} {
      lappend notes [format "%s: core clock period %.1f ps in the window, %s ps in the constraints" $run $period \
        $figure($run,clock_period)]
      set status 1
    }
  }
}
foreach note $notes {
  puts "   $note"
}

# RATIOS
puts ""
puts [format "%-30s %9s %8s %8s" ratio measured limit verdict]
set full $figure(workload,cells_mw)
foreach {label run limit} [list idle/four-read idle $idle_limit two-read/four-read two_reads $two_reads_limit] {
  set ratio [expr {$full > 0 ? 100.0 * $figure($run,cells_mw) / $full : 1000.0}]
  set ratios($run) $ratio
  if {$ratio <= $limit} {
    set verdict pass
  } else {
    set verdict FAIL
    set status 1
  }
  puts [format "%-30s %8.1f%% %7s%% %8s" "$label cell power" $ratio $limit $verdict]
}

set verdict [expr {$status == 0 ? "PASS" : "FAIL"}]
set verdict_line [format "POWER %s: four reads %.3f mW, two reads %.1f%% (limit %s%%), idle %.1f%% (limit %s%%), parasitics %s" \
  $verdict $full $ratios(two_reads) $two_reads_limit $ratios(idle) $idle_limit $figure(workload,parasitics)]

# HAND-OFF REPORTS
# One for each run, with both ratios and the digest of the database, which the views' check reads.
# They are written whatever the verdict, which they carry.
set reports [expr {[info exists ::env(POWER_REPORTS)] ? $::env(POWER_REPORTS) : ""}]
if {$reports ne ""} {
  puts ""
  foreach {run name title} {workload four_reads four-read two_reads two_reads two-read idle idle idle} {
    if {$run in $given} {
      set activity "file given for this run"
    } elseif {[info exists ::env(POWER_REUSE)] && $::env(POWER_REUSE)} {
      set activity "reused from an earlier call in $out"
    } else {
      set activity "simulated"
    }
    if {[llength $window($run)] == 3} {
      lassign $window($run) open close cycles
      append activity ", $cycles core cycles from $open ps"
    }
    set share [expr {$figure($run,pins) > 0 ? 100.0 * $figure($run,annotated) / $figure($run,pins) : 0.0}]

    set path $reports/mrd_power_$name.rpt
    set stream [open $path w]
    puts $stream "Power of mrd in the $title run, at $::env(POWER_CORNER)"
    puts $stream ""
    puts $stream [format "%-22s %s" database $design]
    puts $stream [format "%-22s %s" "database sha256" $::env(POWER_DESIGN_SHA256)]
    puts $stream [format "%-22s %s" parasitics $figure($run,parasitics)]
    puts $stream [format "%-22s %s" activity $activity]
    puts $stream [format "%-22s %.1f%% of %d" "annotated pins" $share $figure($run,pins)]
    puts $stream ""
    puts $stream [format "%-22s %10s" "STANDARD CELLS" mW]
    foreach {label key} {internal internal_mw switching switching_mw leakage leakage_mw total cells_mw} {
      puts $stream [format "%-22s %10.3f" $label $figure($run,$key)]
    }
    puts $stream ""
    puts $stream [format "%-22s %10s" "STANDARD CELLS BY UNIT" mW]
    foreach {unit power} $units($run) {
      puts $stream [format "%-22s %10.3f" $unit $power]
    }
    puts $stream ""
    puts $stream [format "%-22s %10s" SRAMS mW]
    puts $stream [format "%-22s %10.3f" total $figure($run,macro_mw)]
    puts $stream "An estimate, since the kit's fakeram_256x64 model is an abstract one."
    puts $stream ""
    puts $stream [format "%-30s %9s %8s %8s" RATIOS measured limit verdict]
    foreach {label ratio_run limit} [list idle/four-read idle $idle_limit two-read/four-read two_reads $two_reads_limit] {
      set ratio $ratios($ratio_run)
      puts $stream [format "%-30s %8.1f%% %7s%% %8s" "$label cell power" $ratio $limit \
        [expr {$ratio <= $limit ? "pass" : "FAIL"}]]
    }
    foreach note $notes {
      puts $stream "   $note"
    }
    puts $stream ""
    puts $stream $verdict_line
    close $stream
    puts "Hand-off report of the $run run: $path"
  }
}

puts ""
puts $verdict_line
exit $status
