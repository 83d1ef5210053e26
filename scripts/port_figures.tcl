source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set views $::env(VIEWS_DIR)

proc fail {message} {
  puts "PORT FIGURES FAIL: $message"
  exit 1
}

# The hand-off views: the final database, its extraction at both corners and a mode's resolved SDC
set mode func
if {[info exists ::env(PORT_FIGURES_MODE)]} {
  set mode $::env(PORT_FIGURES_MODE)
}
if {$mode ni {func shift}} {
  fail "PORT_FIGURES_MODE is func or shift, not $mode"
}
define_corners slow fast
foreach scene {slow fast} {
  foreach file $::env([string toupper $scene]_LIB_FILES) {
    read_liberty -corner $scene $file
  }
}
read_db $::env(VIEWS_DATABASE)
foreach scene {slow fast} {
  if {![file exists $views/mrd_$scene.spef]} {
    fail "no view mrd_$scene.spef in $views"
  }
  read_spef -corner $scene $views/mrd_$scene.spef
}
if {![file exists $views/mrd_$mode.sdc]} {
  fail "no view mrd_$mode.sdc in $views"
}
read_sdc $views/mrd_$mode.sdc
source /opt/signoff/sdc.tcl

proc worst {paths} {
  set found {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $found
}

if {$mode eq "func"} {
# CLOCK ARRIVAL
# Mean arrival over each clock's registers, and the widest offset from it of a register that a port
# reaches without another register between
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
}
foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 100000] {
  lappend port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
}
set port_registers [lsort -unique $port_registers]

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach scene {slow fast} {
    if {![dict exists $means $scene]} {
      fail "no mean arrival of $clock at $scene"
    }
    set mean [sta::time_sta_ui [dict get $means $scene]]
    set count 0
    set widest {0 none}
    foreach {pin corners} [dict get $latencies $clock] {
      set register [get_full_name [$pin instance]]
      if {$register ni $port_registers} {
        continue
      }
      incr count
      set offset [expr {abs([sta::time_sta_ui [dict get $corners $scene]] - $mean)}]
      if {$offset > [lindex $widest 0]} {
        set widest [list $offset $register]
      }
    }
    if {!$count} {
      fail "no port registers on $clock"
    }
    puts [format "arrival %s %s: mean %.1f ps over the clock's registers, %d port registers, widest offset %.1f ps (%s)" \
      $clock $scene $mean $count {*}$widest]
  }
}

# PORT SLACK
# Worst setup and hold slack of each interface's ports, inputs from the port and outputs to it
set groups {
  "sample stream inputs" from {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}
  "m_axis_tready" from {m_axis_tready}
  "ring inputs" from {ring_in_*}
  "scan inputs" from {scan_in*}
  "s_axis_tready" to {s_axis_tready}
  "decision stream outputs" to {m_axis_tdata* m_axis_tlast m_axis_tvalid}
  "ring outputs" to {ring_out_*}
  "scan outputs" to {scan_out*}
}
foreach {group side patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    fail "no ports match $patterns"
  }
  set line "ports $group:"
  foreach {scene delay} {slow max slow min fast min} {
    set paths [find_timing_paths -$side $ports -path_delay $delay -corner $scene -group_path_count 100000 -endpoint_path_count 1]
    set found [worst $paths]
    if {$found eq ""} {
      fail "no timed path $side $patterns at $scene ($delay)"
    }
    append line [format " %s %s %+.1f ps (%s to %s);" [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
      [lindex $found 0] [lindex $found 1] [lindex $found 2]]
  }
  puts $line
}

}

if {$mode eq "shift"} {
# SCAN ENABLE
# A capture needs scan_en low before the next shift-clock edge. The shift mode holds it by case
# analysis, so its paths are timed here with the scan inputs' budget of 3,000 ps at 100 MHz.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# The ring's scan enables fall under the crossing bound of one core period and have no hold check.
# They are held here to the shift period instead, which the signed-off SDC can't state.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
foreach {clock delay} {core_clk max ring_clk max core_clk min} {
  foreach scene {slow fast} {
    set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $delay -corner $scene \
      -group_path_count 100000 -endpoint_path_count 1]
    set found [worst $paths]
    if {$found eq ""} {
      fail "no timed path from scan_en to $clock at $scene ($delay)"
    }
    puts [format "scan_en to %s %s %s: %d endpoints, worst %+.1f ps at %s" $clock [expr {$delay eq "max" ? "setup" : "hold"}] \
      $scene [llength $paths] [lindex $found 0] [lindex $found 2]]
  }
}
}
puts "PORT FIGURES DONE"
