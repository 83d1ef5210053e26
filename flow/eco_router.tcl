# ROUTER IN A PROCESS OF ITS OWN
# The router runs on a copy of the database in an OpenROAD process of its own, so that its log can
# be read while it runs. Antenna repair and the fillers follow in the same process, which writes the
# routed database.

# A child process runs until it has exited; one that has exited but is not yet reaped is a zombie
proc eco_running {pid} {
  if {[catch {open /proc/$pid/stat} stream]} {
    return 0
  }
  set stat [read $stream]
  close $stream
  return [expr {[lindex [split [string range $stat [expr {[string last ")" $stat] + 2}] end] " "] 0] ne "Z"}]
}

# The router in a process of its own, on a copy of the database
proc eco_route_attempt {stem attempt} {
  set input $::env(RESULTS_DIR)/${stem}_in.odb
  set output $::env(RESULTS_DIR)/${stem}_out.odb
  set script $::env(RESULTS_DIR)/${stem}.tcl
  set log $::env(LOG_DIR)/${stem}_$attempt.log
  write_db $input
  file delete $output
  set stream [open $script w]
  puts $stream "source $::env(SCRIPTS_DIR)/load.tcl"
  puts $stream "load_design [file tail $input] 5_1_grt.sdc"
  puts $stream "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  # Bounded like the flow's route, so that a violation that the router cannot mend ends the ECO
  puts $stream "detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -droute_end_iter 8"
  puts $stream "if {!\[design_is_routed\]} { puts \"ECO ROUTE: unrouted nets\"; exit 1 }"
  # Rerouted nets can break antenna rules again: diodes, then the fillers
  puts $stream "set rounds 0"
  puts $stream "while {\[check_antennas\] && \$rounds < 3} {"
  puts $stream "  repair_antennas"
  puts $stream "  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1 -droute_end_iter 8"
  puts $stream "  incr rounds"
  puts $stream "}"
  puts $stream "check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log"
  puts $stream "filler_placement {$::env(FILL_CELLS)}"
  puts $stream "global_connect"
  puts $stream "check_placement -verbose"
  puts $stream "write_db $output"
  puts $stream "puts \"ECO ROUTE DONE\""
  close $stream
  # The router goes on for minutes after a DRT-1231 before it stops, so the log is watched and the
  # router stopped at the first one
  set pid [exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $log &]
  set text ""
  while {[eco_running $pid]} {
    after 20000
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {[string match "*DRT-1231*" $text]} {
      catch {exec kill $pid}
      after 5000
      break
    }
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {[string match "*ECO ROUTE DONE*" $text] && [file exists $output]} {
    return {}
  }
  # Pins that the router found without access point
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set names {}
  foreach {match pin} $pins {
    lappend names $pin
  }
  if {$names eq {}} {
    error "ECO: the router stopped without a result or a DRT-1231, see $log"
  }
  return $names
}

# Routes the database as it stands in this session, with up to ATTEMPTS runs of the router. The
# routed database is left as RESULTS_DIR/STEM_out.odb and the router's report as STEM_drc.rpt.
# After a DRT-1231 (a pin without access point) the pin's net loses its wires and the router starts
# again.
proc eco_route {stem attempts} {
  set block [ord::get_db_block]
  set routed 0
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set pins [eco_route_attempt $stem $attempt]
    if {$pins eq {}} {
      set routed 1
      break
    }
    global_route -start_incremental
    foreach pin $pins {
      # The log names an instance pin as INSTANCE/PIN, with the instance's escapes
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin of DRT-1231"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      puts "ECO: attempt $attempt stopped on DRT-1231 at $pin; net [$net getName] loses its wires too"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  if {!$routed} {
    error "ECO: the router stopped on DRT-1231 in each of $attempts attempts"
  }
  file delete $::env(RESULTS_DIR)/${stem}_in.odb
}

# WIRES CUT INSIDE THEIR OWN PINS
# A wire that an earlier route cut on a gcell line inside one of its own pins stops the router with
# DRT-1231 once a pass puts the edge of a routing box on that line again. Such nets lose their wires
# before the router starts (runs/route.rst, "The ECO router's DRT-1231").
proc eco_split_pin_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "ECO: no gcell grid, global routing must come first"
  }
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    if {![eco_signal_net $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $decoder begin [$net getWire]
    set split 0
    while {!$split} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      set on_x [dict exists $lines_x $x]
      set on_y [dict exists $lines_y $y]
      if {!$on_x && !$on_y} {
        continue
      }
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
          continue
        }
        if {($on_x && $x > $x0 && $x < $x1) || ($on_y && $y > $y0 && $y < $y1)} {
          set split 1
          break
        }
      }
    }
    if {$split} {
      lappend nets $net
    }
  }
  return $nets
}

# VIOLATIONS OF A DETAILED-ROUTING REPORT
# Count, the nets named, and the markers' boxes in database units
proc eco_violations {report} {
  if {![file exists $report]} {
    error "no detailed-routing report $report"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set nets {}
  set boxes {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "srcs:*" $line]} {
      foreach source [lrange [split $line " "] 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    } elseif {[string match "bbox*" $line]} {
      error "unread line in $report: $line"
    }
  }
  close $stream
  if {[llength $boxes] != $count} {
    error "$report: $count violations but [llength $boxes] boxes"
  }
  return [list $count [lsort -unique $nets] $boxes]
}

# The report escapes brackets and slashes that the database may not
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

proc eco_signal_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
