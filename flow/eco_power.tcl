# CLOCK POWER ECO ON THE ROUTED DATABASE
# The tree builder takes BUFx12 for every buffer (flow/cts.mk), and flow/post_cts.tcl resizes only
# the leaves. Above them, in the trunk and in the delay lines that the builder adds to balance the
# gated branches, a BUFx12 mostly drives one to four buffer or clock-gate inputs. These buffers run
# at the clock rate whatever the read count, so their internal power weighs on the two-read share of
# four-read power, which the specification limits to 65% at SS.
#
# Each such buffer takes the smallest of ECO_POWER_SIZES that keeps, on extracted parasitics:
# - the clock slew at each of its loads within 50 ps at the slow corner, or within its value before;
# - setup WNS at SS at or above ECO_POWER_SETUP_FLOOR, and hold WNS at SS and at FF at or above
#   ECO_POWER_HOLD_FLOOR, or at their values before where those are lower;
# - the count of slew and load violations.
# A master swap keeps the parasitics of the nets on the cell's pins, so each trial is timed on the
# routed wires. The smaller buffers keep the old ones' origins and so lie inside their outlines. The
# nets on their pins lose their wires and are routed again by the router in a process of its own
# (flow/eco_router.tcl), and the stage fails if timing on the parasitics extracted after that route
# is not met.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_vt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

proc env_or {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}
set setup_floor [env_or ECO_POWER_SETUP_FLOOR 6.0]
set hold_floor [env_or ECO_POWER_HOLD_FLOOR 5.0]
set slew_limit 50.0
set sizes [env_or ECO_POWER_SIZES {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}]

# CLOCK GATES OPEN AT EVERY READ COUNT
# Gates whose enables follow the data's valid flags and not the read count: the stage gates of the
# whitening filter, the branch metrics and the add-compare-select, and the control gates of the
# survivor memory and the noise estimator. Buffers below them run at two reads as at four. Below the
# gate of a single lane, a buffer runs for lanes 2 and 3 at four reads only, so a smaller one there
# would cut four-read power more than two-read power; those are left as they are.
set shared_gates [env_or ECO_POWER_GATES {
  u_whiten/u_stage1_gate.u_icg u_whiten/u_stage2_gate.u_icg
  u_branch_metric/u_stage1_gate.u_icg u_branch_metric/u_stage2_gate.u_icg u_acs/u_step_gate.u_icg
  u_survivor/u_step_gate.u_icg u_survivor/u_control_gate.u_icg u_noise_estimator/u_control_gate.u_icg
}]
foreach gate $shared_gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    error "POWER ECO: no clock gate $gate"
  }
}

proc timing_state {} {
  set state {}
  foreach scene {slow fast} {
    lappend state [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    lappend state [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  return $state
}

proc report_state {label} {
  lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  puts [format "POWER ECO %s: setup WNS %.1f ps at SS (TNS %.1f ps), %.1f ps at FF; hold WNS %.1f ps at SS, %.1f ps at FF" \
    $label $slow_setup $tns $fast_setup $slow_hold $fast_hold]
}

# TIMING ON EXTRACTED PARASITICS
# As in flow/eco_vt.tcl: one extraction in a process of its own on a copy of the database, read back
# for each corner, and the clock-tree constraints read after the parasitics
proc extract_and_read {database stem} {
  set copy $::env(RESULTS_DIR)/$stem.odb
  set spef $::env(RESULTS_DIR)/$stem.spef
  set script $::env(RESULTS_DIR)/$stem.extract.tcl
  file copy -force $database $copy
  set stream [open $script w]
  puts $stream "read_db $copy"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/$stem.extract.log
  if {![file exists $spef]} {
    error "extraction wrote no SPEF, see $::env(LOG_DIR)/$stem.extract.log"
  }
  file delete $copy
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
  file delete $spef
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_TREE_SDC)
}
extract_and_read $::env(RESULTS_DIR)/5_4_vt.odb 5_4_power_before
report_state "before"
lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
set setup_floor [expr {min($setup_floor, $slow_setup)}]
set hold_floor [expr {min($hold_floor, $slow_hold, $fast_hold)}]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]
puts [format "POWER ECO: floors %.1f ps of setup and %.1f ps of hold; %d slew and %d load violations before" \
  $setup_floor $hold_floor $slew_before $load_before]

# CANDIDATES
# The clock gate nearest above a buffer, through buffers alone: "" at the clock port
proc gate_above {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master]} {
      error "POWER ECO: clock buffer fed by $master ([$inst getName])"
    }
  }
}

set rank [dict create]
set index 0
foreach size $sizes {
  if {[$db findMaster $size] eq "NULL"} {
    error "POWER ECO: no cell $size"
  }
  dict set rank $size $index
  incr index
}
set wide [$db findMaster BUFx12_ASAP7_75t_R]
dict set rank [$wide getName] $index

# The builder's BUFx12 only: the leaves that flow/post_cts.tcl made smaller already have the least
# drive that keeps their sinks' slew within the same 50 ps
set candidates {}
set below_lanes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master ne $wide || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set gate [gate_above $inst]
  if {$gate ne "" && [lsearch -exact $shared_gates $gate] < 0} {
    incr below_lanes
    continue
  }
  lappend candidates [list [$inst getName] [dict get $rank [$master getName]]]
}
# By name, so that the order does not depend on the database's
set candidates [lsort -index 0 $candidates]
puts "POWER ECO: [llength $candidates] clock buffers above the gates or below gates open at every read count; $below_lanes below other gates left alone"

proc loads_slew {inst} {
  set slew 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# SIZES, SMALLEST FIRST
set before [dict create]
foreach candidate $candidates {
  lassign $candidate name level
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set limit [expr {max($slew_limit, [loads_slew $inst])}]
  set chosen ""
  for {set index 0} {$index < $level} {incr index} {
    $inst swapMaster [$db findMaster [lindex $sizes $index]]
    if {[loads_slew $inst] > $limit} {
      $inst swapMaster $old
      continue
    }
    lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
    if {$slow_setup >= $setup_floor && $slow_hold >= $hold_floor && $fast_hold >= $hold_floor
        && [sta::max_slew_violation_count] <= $slew_before && [sta::max_capacitance_violation_count] <= $load_before} {
      set chosen [lindex $sizes $index]
      break
    }
    $inst swapMaster $old
  }
  if {$chosen ne ""} {
    dict set before $name [$old getName]
    puts [format "POWER ECO: %s %s to %s, sink slew %.1f ps; setup WNS %.1f ps at SS, hold WNS %.1f / %.1f ps at SS / FF" \
      $name [$old getName] $chosen [loads_slew $inst] $slow_setup $slow_hold $fast_hold]
  }
}
report_state "after [dict size $before] of [llength $candidates] buffers made smaller"
if {[dict size $before] == 0} {
  puts "POWER ECO: no buffer made smaller, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_power.odb
  exit 0
}

# ECO_POWER_STOP_BEFORE_ROUTE ends the stage here, for a trial of the choices, and writes
# 5_4_power_trial.odb with the routed wires as they were
if {[env_var_exists_and_non_empty ECO_POWER_STOP_BEFORE_ROUTE]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_power_trial.odb
  puts "POWER ECO: stopped before routing (ECO_POWER_STOP_BEFORE_ROUTE)"
  exit 0
}

# ROUTE
# The nets on the pins of the smaller buffers lose their wires and get fresh guides
source flow/eco_router.tcl
global_route
global_route -start_incremental
set nets [dict create]
dict for {name master} $before {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "POWER ECO: [dict size $nets] clock nets routed again"
eco_route 5_4_power 3
set routed $::env(RESULTS_DIR)/5_4_power_out.odb

# TIMING AFTER THE ROUTE
extract_and_read $routed 5_4_power_after
report_state "after route"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} -digits 1
lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
if {$slow_setup < 0 || $fast_setup < 0 || $slow_hold < 0 || $fast_hold < 0} {
  error [format "POWER ECO: timing not met after the route (setup %.1f / %.1f ps, hold %.1f / %.1f ps at SS / FF)" \
    $slow_setup $fast_setup $slow_hold $fast_hold]
}

file rename -force $routed $::env(RESULTS_DIR)/5_4_power.odb
