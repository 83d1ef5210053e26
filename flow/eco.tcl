# TIMING ECO ON THE ROUTED DATABASE
source $::env(SCRIPTS_DIR)/load.tcl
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
# One extraction read back for each corner, as in the final report; a single read without
# define_process_corner gives figures that sign-off does not see. The extraction runs on a copy in
# a process of its own, because extract_parasitics drops the router's patches from the database.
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

# ROUTE AS THE ROUTE ECO LEFT IT
# A route with a few violations is repaired all the same, and the nets that its markers name are
# routed again with the repaired ones. Beyond ECO_TIMING_ROUTE_LIMIT violations the router would
# meet the same ones again, so the database is written as it is.
source flow/eco_router.tcl
set route_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
lassign [eco_violations $route_report] violations violation_nets violation_boxes
set route_limit 10
if {[env_var_exists_and_non_empty ECO_TIMING_ROUTE_LIMIT]} {
  set route_limit $::env(ECO_TIMING_ROUTE_LIMIT)
}
if {$violations > $route_limit} {
  puts "ECO: timing left out, the route has $violations violations ([file tail $route_report]), more than $route_limit"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}
set reroute_nets {}
foreach name $violation_nets {
  set net [eco_find_net $name]
  if {[eco_signal_net $net]} {
    lappend reroute_nets [$net getName]
  }
}
puts "ECO: the route has $violations violations; signal nets that they name: [llength $reroute_nets] ([join $reroute_nets { }])"

# MARGINS
# Repair aims above zero on its estimate, because the route of the changed nets takes some of it
# back (runs/route.rst, "Timing ECO with margins"): on run v7, 4.7 ps of setup at the slow corner and
# 3.6 ps of hold at the fast one. Values in ps.
set setup_margin 10.0
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set hold_margin 8.0
if {[env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_met 1
set hold_met 1
foreach scene {slow fast} {
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]] < $setup_margin} {
    set setup_met 0
  }
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] < $hold_margin} {
    set hold_met 0
  }
}
puts [format "ECO: repair aims at %.1f ps of setup and %.1f ps of hold slack; setup %s, hold %s" \
  $setup_margin $hold_margin [expr {$setup_met ? "within it" : "short of it"}] [expr {$hold_met ? "within it" : "short of it"}]]

# LIMITS ON EXTRACTED PARASITICS
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "ECO: $slew_violations max slew and $cap_violations max capacitance violations on extracted parasitics"
if {$slew_violations > 0 || $cap_violations > 0} {
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

# REPAIR
set before [net_signatures]

# SLEW ON EXTRACTED PARASITICS
# The global-route estimates meet these limits after the route stage's repair, so nets over a limit
# on the extracted parasitics are mended here while the routed wires keep their parasitics.
proc slew_violator_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin ne ""} {
      dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
    } elseif {[$block findBTerm $name] ne "NULL"} {
      dict set nets [[$block findBTerm $name] getNet] 1
    } else {
      error "ECO: no pin or port $name of the slew report"
    }
  }
  if {[sta::max_slew_violation_count] > 0 && ![dict size $nets]} {
    error "ECO: [sta::max_slew_violation_count] slew violations, but no pin read from the report:\n$text"
  }
  return [dict keys $nets]
}

# HIGH-FANOUT NETS
# Sizing up the driver does not mend these, since the wire and the loads set the slew. A net with
# more than 24 loads is split instead: its loads, sorted along the wider side of their box, go in
# groups of at most 24, each under a BUFx10 at its centre.
set buffer_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_L]
set split [dict create]
set split_serial 0
foreach net [slew_violator_nets] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 24 || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {int(ceil([llength $loads] / 24.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    while {[$block findInst eco_slew_$split_serial] ne "NULL" || [$block findNet eco_slew_${split_serial}_net] ne "NULL"} {
      incr split_serial
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_slew_$split_serial]
    set output [odb::dbNet_create $block eco_slew_${split_serial}_net]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}] \
      [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  }
  puts "ECO: [$net getName] split, [llength $loads] loads in $groups groups under BUFx10 buffers"
  dict set split [$net getName] $groups
}

# SIZING UP
# The driver of each net that still has a pin over the limit grows by one drive strength a round. A
# barred family such as the scan flops may grow within itself. A driver already at its family's
# largest allowed size is reported and left.
set barred_cells {}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set barred_cells $::env(DONT_USE_CELLS)
}
set upsized [dict create]
for {set round 1} {$round <= 4 && [sta::max_slew_violation_count] > 0} {incr round} {
  set drivers [dict create]
  foreach net [slew_violator_nets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [$driver getInst] 1
    }
  }
  set resized 0
  foreach inst [dict keys $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> family drive flavour corner]} {
      puts "ECO: [$inst getName] ($master) is no sized cell, left as it is"
      continue
    }
    set choice ""
    set choice_drive 0
    foreach cell [get_lib_cells -quiet */${family}*${corner}] {
      set candidate [get_name $cell]
      if {![regexp "^${family}(\[0-9\]+)f?${corner}\$" $candidate -> size] || $size <= $drive} {
        continue
      }
      set barred 0
      foreach pattern $barred_cells {
        if {[string match $pattern $candidate] && ![string match $pattern $master]} {
          set barred 1
        }
      }
      if {!$barred && ($choice eq "" || $size < $choice_drive)} {
        set choice $candidate
        set choice_drive $size
      }
    }
    if {$choice eq ""} {
      puts "ECO: [$inst getName] ($master) has no larger size, left as it is"
      continue
    }
    replace_cell [get_cells [$inst getName]] $choice
    dict set upsized [$inst getName] $choice
    incr resized
  }
  puts "ECO: slew round $round, [dict size $drivers] drivers, $resized sized up, [sta::max_slew_violation_count] slew violations left"
  if {!$resized} {
    break
  }
}
dict for {name master} $upsized {
  puts "ECO: $name sized up to $master"
}
if {[sta::max_slew_violation_count] > 0} {
  report_check_types -max_slew -violators -digits 3
}

# PORT REGISTER SKEW
# Early port registers get buffers on their clock pins and late ones are raised on the tree, before
# the timing repair, which then sees the hold that a later clock takes. The 48 ps bound leaves room
# under sign-off's 55.6 ps for the reroute.
source flow/eco_clock.tcl
set skew_changes [eco_port_skew 48.0 48.0]

set changes [expr {[dict size $split] + [dict size $upsized] + $skew_changes}]
if {$violations == 0 && $changes == 0 && $setup_met && $hold_met && $cap_violations == 0} {
  puts "ECO: nothing that this stage can mend, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit 0
}
remove_fillers
# Guides for every net from the placement as routed. The repair works on the extracted parasitics,
# since estimates on top of a SPEF read stop it (EST-0104); the nets that it makes or changes have
# no parasitics until the route is extracted again.
global_route
global_route -start_incremental
# Capacitance (with the flow's margins), then setup and hold after the changes above
if {$cap_violations > 0} {
  repair_design_helper
}
if {!$setup_met || !$hold_met || $changes > 0} {
  log_cmd repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
}
detailed_placement
check_placement -verbose

# ESTIMATE AFTER REPAIR
# The nets that repair made or changed have no parasitics until the route is extracted again
report_timing_state "estimate after repair"
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -fields {fanout cap slew} -digits 1
    error [format "ECO: repair left setup %.1f ps and hold %.1f ps at the %s corner on its own estimate" $setup $hold $scene]
  }
}

# Wires of the nets whose pins changed or moved. Repair takes the wires off some of the nets that it
# changes, so the nets are counted whether or not a wire is left.
set changed 0
set after [net_signatures]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr changed
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set marked 0
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr marked
  }
}
set split_nets [eco_split_pin_nets]
foreach net $split_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO: to be routed $changed nets whose pins changed ([expr {[dict size $after] - [dict size $before]}] of them new), $marked nets that the markers name and [llength $split_nets] nets split inside their own pins"
puts "ECO: split inside their own pins: [join [lmap net $split_nets { $net getName }] { }]"
global_route -end_incremental

# ECO_TIMING_STOP_BEFORE_ROUTE ends the stage here, for a trial of the repair and of the nets that
# lose their wires, and writes no database
if {[env_var_exists_and_non_empty ECO_TIMING_STOP_BEFORE_ROUTE]} {
  puts "ECO: stopped before routing (ECO_TIMING_STOP_BEFORE_ROUTE), no database written"
  exit 0
}

# ROUTE, ANTENNAS, FILL
# In a router process of its own (flow/eco_router.tcl), which writes the routed database; this
# session keeps the netlist, so the timing below reads the parasitics extracted from that database
eco_route 5_4_eco_timing 3
set routed $::env(RESULTS_DIR)/5_4_eco_timing_out.odb

extract_for_corners 5_4_eco_after $routed
report_timing_state "after route"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 1

file rename -force $routed $::env(RESULTS_DIR)/5_4_eco.odb
