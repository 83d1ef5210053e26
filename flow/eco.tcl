# ECO ON THE ROUTED DATABASE
# Setup and hold left after detailed routing are repaired on extracted parasitics. Only the nets whose
# pins changed or moved lose their wires; the router then routes them and the new nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# SUPPLY SHAPES ON SIGNAL LAYERS
# M3 to M7 belong to signals, so supply wires there may only be the landings of via stacks. The
# floorplan of run v4 drew M5 stripes over the SRAMs, which the floorplan check rejects; they are
# taken off here, which leaves the stacks and every signal wire as routed.
set dbu [$block getDbUnitsPerMicron]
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

proc report_timing_state {label} {
  foreach scene {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "ECO %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $scene $setup $total $hold]
  }
}

# PIN SIGNATURE OF EVERY NET
# Instance, pin, location and orientation of each pin on the net
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# TIMING ON EXTRACTED PARASITICS
# As in the final report: one extraction, written out and read back for each corner. Without
# define_process_corner and the SPEF read per corner, the one-pass route of 413f165 read setup
# +110.6 ps and hold -72.5 ps at SS here, against -7.8 ps and +25.2 ps with them (the final
# report's and sign-off's figures), so the repair would have chased hold misses that are not there.
#
# The extraction runs in a process of its own on a copy of the database, because extract_parasitics
# drops the router's patches from the database that it reads, and this stage writes its database
# after extracting.
proc extract_for_corners {name} {
  set copy $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  write_db $copy
  set stream [open $script w]
  puts $stream "read_db $copy"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/$name.extract.log
  if {![file exists $spef]} {
    error "extraction of $name wrote no SPEF, see $::env(LOG_DIR)/$name.extract.log"
  }
  file delete $copy
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}
extract_for_corners 5_4_eco_before
report_timing_state "before repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1

# ROUTE REPAIR
# Violations that the router left are repaired first: the signal nets that they name lose their
# wires and are routed again from fresh guides, with the rest of the route in place. The ECO goes on
# to timing only on a clean route; otherwise it writes the database with the repaired route and
# stops, and the report names what is left.
proc count_violations {report} {
  if {![file exists $report]} {
    error "no detailed-routing report $report"
  }
  set count 0
  set nets {}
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
    }
  }
  close $stream
  return [list $count [lsort -unique $nets]]
}

# A route with more violations than this is not one for an ECO (a router pass that was cut short):
# it is left unchanged, as the report says. ECO_ROUTE_REPAIR_LIMIT = 0 leaves every route as it is;
# the reroute of run v5 stopped on DRT-1231 (a pin of a net it had not touched had lost its access
# point), which the reroute does not handle yet (runs/route.rst).
set route_repair_limit 500
if {[env_var_exists_and_non_empty ECO_ROUTE_REPAIR_LIMIT]} {
  set route_repair_limit $::env(ECO_ROUTE_REPAIR_LIMIT)
}
lassign [count_violations $::env(REPORTS_DIR)/5_route_drc.rpt] violations violation_nets
if {$violations > $route_repair_limit} {
  puts "ECO: left out, the route has $violations violations in 5_route_drc.rpt, more than $route_repair_limit; database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}
if {$violations > 0} {
  set ripped {}
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend ripped $net
  }
  puts "ECO: the route has $violations violations on [llength $violation_nets] nets; rerouting [llength $ripped] signal nets"
  global_route
  global_route -start_incremental
  foreach net $ripped {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # Bounded like the flow's route, so that a violation the router cannot mend ends the ECO
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1 -droute_end_iter 8
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  lassign [count_violations $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt] violations violation_nets
  puts "ECO: $violations violations after rerouting"
  extract_for_corners 5_4_eco_rerouted
  report_timing_state "after rerouting"
  if {$violations > 0} {
    puts "ECO: timing left out, the route still has $violations violations (5_4_eco_route_drc.rpt)"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit 0
  }
}

# Nothing to do when both corners meet and no pin breaks its slew or capacitance limit
set met 1
foreach scene {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $scene] $side] < 0} {
      set met 0
    }
  }
}
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "ECO: $slew_violations max slew and $cap_violations max capacitance violations on extracted parasitics"
if {$slew_violations > 0 || $cap_violations > 0} {
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set met 0
}
if {$met} {
  puts "ECO: timing and electrical limits met on extracted parasitics, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}

# REPAIR
set before [net_signatures]
remove_fillers
# Guides for every net from the placement as routed, then repair on their parasitics
global_route
global_route -start_incremental
estimate_parasitics -global_routing
# Slew and capacitance first (with the flow's SLEW_MARGIN), then setup and hold
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Wires of the nets whose pins changed or moved
set destroyed 0
set after [net_signatures]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires taken off $destroyed nets, [expr {[dict size $after] - [dict size $before]}] nets more than before"
global_route -end_incremental

# ROUTE, ANTENNAS, FILL
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_for_corners 5_4_eco_after
report_timing_state "after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
