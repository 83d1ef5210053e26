# PORT REGISTER SKEW
# make port-skew runs this through ORFS on REPORT_STAGE (default 4_cts). Sign-off holds the clock
# arrival at each register that a port reaches without another register between to within 5% of
# the period (55.6 ps on core_clk) of the mean arrival over all the clock's registers, at each
# corner. This lists the flow's view of it at the slow and fast corners, with the wires estimated as
# in clock-report.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 4_cts
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# The flow's constraints again, as after the tree, for their clock-arrival procedures
set ::clock_tree_built 1
read_sdc flow/mrd_flow.sdc
set limit 55.55

# Registers at the ports of each clock's domain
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
  foreach scene {slow fast} {
    set values {}
    foreach {pin corners} [dict get $latencies $clock] {
      set name [get_full_name [$pin instance]]
      if {$name in $port_registers} {
        lappend values [list [sta::time_sta_ui [dict get $corners $scene]] $name]
      }
    }
    if {![llength $values]} {
      puts "PORT SKEW FAIL: no port registers on $clock"
      exit 1
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means $scene]} {
      puts "PORT SKEW FAIL: no mean arrival of $clock at $scene"
      exit 1
    }
    set mean [sta::time_sta_ui [dict get $means $scene]]
    set values [lsort -real -index 0 $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set over 0
    foreach value $values {
      if {abs([lindex $value 0] - $mean) > $limit} {
        incr over
      }
    }
    puts [format "%s %s: %d port registers, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s), over %.1f ps from the mean: %d" \
      $clock $scene [llength $values] $mean [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] $limit $over]
  }
}
puts "PORT SKEW DONE"
