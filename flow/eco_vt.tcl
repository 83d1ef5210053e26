# THRESHOLD-VOLTAGE ECO ON THE ROUTED DATABASE
# Cells on the worst setup path at SS take the SLVT master of the same cell, and then cells with
# setup slack to spare give up LVT for RVT. In this library the threshold voltages of a cell share
# their outline and pin shapes (each swap is checked), so no wire changes. An SLVT swap is undone if
# hold at either corner falls below the smaller of ECO_VT_HOLD_FLOOR and its value before the swap.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set target [expr {[env_var_exists_and_non_empty ECO_VT_TARGET] ? $::env(ECO_VT_TARGET) : 3.0}]
set hold_floor [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_FLOOR] ? $::env(ECO_VT_HOLD_FLOOR) : 3.0}]
set max_swaps 200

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
  puts [format "VT ECO %s: setup WNS %.1f ps at SS (TNS %.1f ps), %.1f ps at FF; hold WNS %.1f ps at SS, %.1f ps at FF" \
    $label $slow_setup $tns $fast_setup $slow_hold $fast_hold]
}

# TIMING ON EXTRACTED PARASITICS
# As in the timing ECO (flow/eco.tcl, extract_for_corners): one extraction in a process of its own
# on a copy of the database, read back for each corner
set copy $::env(RESULTS_DIR)/5_4_vt_before.odb
set spef $::env(RESULTS_DIR)/5_4_vt_before.spef
set script $::env(RESULTS_DIR)/5_4_vt_before.extract.tcl
file copy -force $::env(RESULTS_DIR)/5_4_eco.odb $copy
set stream [open $script w]
puts $stream "read_db $copy"
puts $stream "define_process_corner -ext_model_index 0 X"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $spef"
close $stream
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(LOG_DIR)/5_4_vt_before.extract.log
if {![file exists $spef]} {
  error "extraction wrote no SPEF, see $::env(LOG_DIR)/5_4_vt_before.extract.log"
}
file delete $copy
# A master swap drops the parasitics of the nets on the cell's pins, so they are read again after
# every swap, before timing is judged
proc read_parasitics {} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::spef
  }
}
read_parasitics
# Port budgets count from the built tree's mean arrival, which is taken when the constraints are
# read, so they are read after the parasitics. Read before them, the budgets differ from the final
# report's.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
report_state "before"

# SAME OUTLINE, PINS AND METAL OBSTRUCTIONS
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Obstructions on the implant layers (RVTN, LVTN, SLVTN and the like) mark the threshold voltage
  # itself; those on metal and cut layers must match
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} {
      continue
    }
    lappend shapes [list OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The master of the same cell at threshold voltage TO, for a cell at one of FROM, or NULL
proc twin_master {master from to} {
  set name [$master getName]
  if {![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $name -> base vt] || $vt ni $from} {
    return NULL
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$to]
  if {$other eq "NULL"} {
    return NULL
  }
  if {[master_shapes $master] ne [master_shapes $other]} {
    error "$name and [$other getName] differ in outline or pin shapes"
  }
  return $other
}

proc slvt_master {master} {
  return [twin_master $master {R L} SL]
}

# Instances driving the stages of a path, with the stage delay at the slow corner
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
        lappend stages [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return $stages
}

set swapped {}
set tried [dict create]
while {[llength $swapped] < $max_swaps} {
  lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
  if {$slow_setup >= $target} {
    break
  }
  # The worst path's stages, longest delay first, that have an SLVT master and were not tried
  set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] 0]
  set candidates {}
  foreach stage [path_stages $path] {
    lassign $stage inst delay
    if {[dict exists $tried [$inst getName]] || [slvt_master [$inst getMaster]] eq "NULL"} {
      continue
    }
    lappend candidates [list $inst $delay]
  }
  if {![llength $candidates]} {
    puts [format "VT ECO: no SLVT swap left on the worst path, %s to %s (%.1f ps)" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slow_setup]
    break
  }
  set inst [lindex [lsort -real -decreasing -index 1 $candidates] 0 0]
  dict set tried [$inst getName] 1
  set old [$inst getMaster]
  set new [slvt_master $old]
  if {![$inst swapMaster $new]} {
    error "[$inst getName]: swap from [$old getName] to [$new getName] refused"
  }
  read_parasitics
  lassign [timing_state] new_slow_setup new_slow_hold new_fast_setup new_fast_hold
  set hold_ok [expr {$new_slow_hold >= min($slow_hold, $hold_floor) && $new_fast_hold >= min($fast_hold, $hold_floor)}]
  if {!$hold_ok || $new_slow_setup < $slow_setup} {
    $inst swapMaster $old
    read_parasitics
    puts [format "VT ECO: %s %s to %s undone (setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps at FF)" \
      [$inst getName] [$old getName] [$new getName] $slow_setup $new_slow_setup $fast_hold $new_fast_hold]
    continue
  }
  lappend swapped [$inst getName]
  puts [format "VT ECO: %s %s to %s, setup WNS %.1f to %.1f ps at SS, hold WNS at FF %.1f to %.1f ps" \
    [$inst getName] [$old getName] [$new getName] $slow_setup $new_slow_setup $fast_hold $new_fast_hold]
}

report_state "after [llength $swapped] SLVT swaps"

# LEAKAGE RECOVERY
# The specification sets its power targets at SS, where an LVT cell leaks about six times as much as
# its RVT twin. Cells take the RVT master in rounds, from those with the most setup slack at SS down
# to those with little. After a round, its swaps left below the setup floor, or driving a pin over
# its slew or load limit, are undone pass by pass, and a round that never clears is undone whole.
# The floor is the smaller of ECO_VT_RECOVER_FLOOR and the setup slack before recovery. Clock-tree
# cells, clock gates, flops and fillers are left alone.
set recover_floor [expr {[env_var_exists_and_non_empty ECO_VT_RECOVER_FLOOR] ? $::env(ECO_VT_RECOVER_FLOOR) : 10.0}]
lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
set recover_floor [expr {min($recover_floor, $slow_setup)}]
set hold_before [list $slow_hold $fast_hold]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

# Every net of the clock network as the timer traces it, gate outputs and leaf splits included
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match ICG* [$master getName]]
      || [$inst isDoNotTouch]} {
    continue
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clock|leaf_split|port_delay)} [$inst getName]]} {
    continue
  }
  set rvt [twin_master $master L R]
  if {$rvt eq "NULL"} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]])} {
      set on_clock 1
    }
  }
  if {!$on_clock} {
    lappend candidates $inst
  }
}
puts [format "VT ECO: %d LVT cells may take RVT, setup floor %.1f ps at SS; %d clock nets left alone" \
  [llength $candidates] $recover_floor [dict size $clock_nets]]

proc setup_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

# Instances that drive the pins named in the violators of report_check_types
proc limit_violators {args} {
  sta::redirect_string_begin
  report_check_types {*}$args -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return $drivers
}

set recovered [dict create]
set refused [dict create]
foreach margin {400 250 160 100 60 40 25} {
  set round {}
  foreach inst $candidates {
    set name [$inst getName]
    if {[dict exists $recovered $name] || [dict exists $refused $name]} {
      continue
    }
    if {[setup_slack $inst] >= $recover_floor + $margin} {
      lappend round $inst
    }
  }
  set round_names [dict create]
  foreach inst $round {
    set old [$inst getMaster]
    if {![$inst swapMaster [twin_master $old L R]]} {
      error "[$inst getName]: swap from [$old getName] to RVT refused"
    }
    dict set round_names [$inst getName] $old
  }
  read_parasitics

  set undone 0
  for {set pass 0} {$pass < 50} {incr pass} {
    set undo [dict create]
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    if {$worst < $recover_floor} {
      foreach name [dict keys $round_names] {
        if {[setup_slack [$block findInst $name]] < $recover_floor} {
          dict set undo $name 1
        }
      }
    }
    if {[sta::max_slew_violation_count] > $slew_before} {
      foreach name [limit_violators -max_slew] {
        if {[dict exists $round_names $name]} {
          dict set undo $name 1
        }
      }
    }
    if {[sta::max_capacitance_violation_count] > $load_before} {
      foreach name [limit_violators -max_capacitance] {
        if {[dict exists $round_names $name]} {
          dict set undo $name 1
        }
      }
    }
    if {[dict size $undo] == 0} {
      break
    }
    foreach name [dict keys $undo] {
      set inst [$block findInst $name]
      $inst swapMaster [dict get $round_names $name]
      dict unset round_names $name
      dict set refused $name 1
      incr undone
    }
    read_parasitics
  }
  # A round that still breaks a limit after every pass is undone whole
  if {[dict size $undo] > 0} {
    foreach name [dict keys $round_names] {
      [$block findInst $name] swapMaster [dict get $round_names $name]
      dict set refused $name 1
      incr undone
    }
    set round_names [dict create]
    read_parasitics
  }
  foreach name [dict keys $round_names] {
    dict set recovered $name 1
  }
  puts [format "VT ECO: recovery round at %d ps above the floor: %d swaps kept, %d undone in %d passes, setup WNS %.1f ps at SS" \
    $margin [dict size $round_names] $undone $pass [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
}
lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
if {$slow_hold < min([lindex $hold_before 0], $hold_floor) || $fast_hold < min([lindex $hold_before 1], $hold_floor)} {
  error [format "VT ECO: hold fell in leakage recovery (%.1f / %.1f ps at SS / FF)" $slow_hold $fast_hold]
}
puts [format "VT ECO: %d of %d LVT cells took RVT; slew violations %d, load violations %d" [dict size $recovered] \
  [llength $candidates] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_state "after leakage recovery"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {fanout cap slew} -digits 1
lassign [timing_state] slow_setup slow_hold fast_setup fast_hold
if {$slow_setup < 0 || $fast_setup < 0 || $slow_hold < 0 || $fast_hold < 0} {
  error [format "VT ECO: timing still not met after %d swaps (setup %.1f / %.1f ps, hold %.1f / %.1f ps at SS / FF)" \
    [llength $swapped] $slow_setup $fast_setup $slow_hold $fast_hold]
}
file delete $spef
orfs_write_db $::env(RESULTS_DIR)/5_4_vt.odb
