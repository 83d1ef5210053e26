# ROUTE AND GRID ECO ON THE ROUTED DATABASE
# Runs on the route as the flow's router left it, before the fillers (5_2_route.odb), and writes
# 5_4_eco_routed.odb with the fillers placed, from which flow/eco.tcl goes on to timing. The router's
# pin access is the same as in the flow's route only without the fillers beside the cells. Three steps:
#
# 1. Supply shapes on the signal layers are taken off (M3 to M7 belong to signals).
# 2. The grid ECO (flow/eco_grid.tcl): wider M9 straps and rows of V5 cuts in the SRAM stacks.
# 3. Route repair: the signal nets that the router's violations name, and every signal net with a pin
#    near one of them, lose their wires and are routed again from fresh guides, with the rest of the
#    route in place. The router runs in a process of its own, so that its log can be read when it
#    stops: on a routed block it can stop with DRT-1231 (a pin without access point) on a net that
#    was not touched, and then that net loses its wires too and the router runs again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY SHAPES ON SIGNAL LAYERS
# M3 to M7 belong to signals, so supply wires there may only be the landings of via stacks. The
# floorplan of run v4 drew M5 stripes over the SRAMs, which the floorplan check rejects; they are
# taken off here, which leaves the stacks and every signal wire as routed.
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {$level >= 3 && $level <= 7 && max([$sbox getDX], [$sbox getDY]) > 2 * $dbu} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
puts "ECO: supply shapes taken off M3 to M7: $removed"

# GRID
source flow/eco_grid.tcl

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

set route_repair_limit 500
if {[env_var_exists_and_non_empty ECO_ROUTE_REPAIR_LIMIT]} {
  set route_repair_limit $::env(ECO_ROUTE_REPAIR_LIMIT)
}
# Signal nets with a pin within this distance (um) of a marker are routed again with the nets that
# the marker names: the router's workers reroute the nets around a marker, and a net whose pins have
# no access point stops it (DRT-1231)
set neighbourhood [expr {round(2.0 * $dbu)}]
if {[env_var_exists_and_non_empty ECO_ROUTE_NEIGHBOURHOOD]} {
  set neighbourhood [expr {round($::env(ECO_ROUTE_NEIGHBOURHOOD) * $dbu)}]
}
set attempts 3

# The route report that flow/eco.tcl reads: the router's own when the repair is left out
file delete $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
lassign [eco_violations $::env(REPORTS_DIR)/5_route_drc.rpt] violations violation_nets violation_boxes
if {$violations == 0 || $violations > $route_repair_limit} {
  file copy $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
  if {$violations > 0} {
    puts "ECO: route repair left out, the route has $violations violations in 5_route_drc.rpt, more than $route_repair_limit"
  } else {
    puts "ECO: the route has no violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  exit 0
}

# Nets to route again: those named, and those with a pin near a marker
set reroute [dict create]
foreach name $violation_nets {
  set net [eco_find_net $name]
  if {[eco_signal_net $net]} {
    dict set reroute [$net getName] $net
  }
}
set named [dict size $reroute]
# Instances by 10 um bins, for the search near the markers
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend bins "$i,$j" $inst
    }
  }
}
foreach box $violation_boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $neighbourhood}]
  set y0 [expr {$y0 - $neighbourhood}]
  set x1 [expr {$x1 + $neighbourhood}]
  set y1 [expr {$y1 + $neighbourhood}]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins "$i,$j"]} {
        continue
      }
      foreach inst [dict get $bins "$i,$j"] {
        set ibox [$inst getBBox]
        if {[$ibox xMax] < $x0 || [$ibox xMin] > $x1 || [$ibox yMax] < $y0 || [$ibox yMin] > $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [eco_signal_net $net]} {
            dict set reroute [$net getName] $net
          }
        }
      }
    }
  }
}
puts "ECO: the route has $violations violations; routing again $named nets that they name and\
  [expr {[dict size $reroute] - $named}] more with a pin within [expr {double($neighbourhood) / $dbu}] um"

# Guides for every net, then fresh guides for the nets that lose their wires
global_route
global_route -start_incremental
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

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
proc eco_route_attempt {attempt} {
  set input $::env(RESULTS_DIR)/5_4_eco_route_in.odb
  set output $::env(RESULTS_DIR)/5_4_eco_route_out.odb
  set script $::env(RESULTS_DIR)/5_4_eco_route.tcl
  set log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
  write_db $input
  file delete $output
  set stream [open $script w]
  puts $stream "source $::env(SCRIPTS_DIR)/load.tcl"
  puts $stream "load_design [file tail $input] 5_1_grt.sdc"
  puts $stream "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
  # Bounded like the flow's route, so that a violation that the router cannot mend ends the ECO
  puts $stream "detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1 -droute_end_iter 8"
  puts $stream "if {!\[design_is_routed\]} { puts \"ECO ROUTE: unrouted nets\"; exit 1 }"
  # Rerouted nets can break antenna rules again: diodes, then the fillers
  puts $stream "set rounds 0"
  puts $stream "while {\[check_antennas\] && \$rounds < 3} {"
  puts $stream "  repair_antennas"
  puts $stream "  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1 -droute_end_iter 8"
  puts $stream "  incr rounds"
  puts $stream "}"
  puts $stream "check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log"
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

set routed 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set pins [eco_route_attempt $attempt]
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
lassign [eco_violations $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt] violations violation_nets violation_boxes
puts "ECO: $violations violations after routing again (5_4_eco_route_drc.rpt)"
file rename -force $::env(RESULTS_DIR)/5_4_eco_route_out.odb $::env(RESULTS_DIR)/5_4_eco_routed.odb
file delete $::env(RESULTS_DIR)/5_4_eco_route_in.odb
