# TIMING ECO ON THE ROUTED DATABASE
# Setup and hold left after detailed routing and the route ECO are repaired on extracted parasitics.
# Only the nets whose pins changed or moved lose their wires; the router then routes them and the new
# nets again.
source $::env(SCRIPTS_DIR)/load.tcl
# The route and grid ECO (flow/eco_route.tcl) wrote this database from the router's
load_design 5_4_eco_routed.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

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
proc extract_for_corners {name {database ""}} {
  set copy $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  if {$database eq ""} {
    write_db $copy
  } else {
    file copy -force $database $copy
  }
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

# A route that still has violations is not one to repair timing on: the database is written as it
# is, and the report names what is left
set route_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
if {![file exists $route_report]} {
  error "no route report $route_report from the route ECO"
}
set violations 0
set stream [open $route_report]
foreach line [split [read $stream] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $stream
if {$violations > 0} {
  puts "ECO: timing left out, the route has $violations violations ([file tail $route_report])"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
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
# In a router process of its own (flow/eco_router.tcl), which writes the routed database; this
# session keeps the netlist, so the timing below reads the parasitics extracted from that database
source flow/eco_router.tcl
eco_route 5_4_eco_timing 3
set routed $::env(RESULTS_DIR)/5_4_eco_timing_out.odb

extract_for_corners 5_4_eco_after $routed
report_timing_state "after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1

file rename -force $routed $::env(RESULTS_DIR)/5_4_eco.odb
