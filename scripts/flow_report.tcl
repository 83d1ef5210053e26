# DESIGN
# make runs this through ORFS, which sets the flow's variables
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(REPORTS_DIR)/flow_record.txt w]

proc note {line} {
  upvar 1 record record
  puts $line
  puts $record $line
}

# TIMING
# Ideal clocks before the tree; derates, uncertainty and port budgets as the SDC sets them
set setup_wns [sta::worst_slack_scene [sta::find_scene slow] max]
set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]
set hold_slow [sta::worst_slack_scene [sta::find_scene slow] min]
set hold_fast [sta::worst_slack_scene [sta::find_scene fast] min]
note "stage $stage"
note "setup WNS slow [format %.1f [sta::time_sta_ui $setup_wns]] ps"
note "setup TNS slow [format %.1f [sta::time_sta_ui $setup_tns]] ps"
note "hold WNS slow [format %.1f [sta::time_sta_ui $hold_slow]] ps, fast [format %.1f [sta::time_sta_ui $hold_fast]] ps"

# AREA AND CELLS
set cells 0
set flops 0
set gates 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  switch -glob [$master getName] {
    SDF* - DFF* { incr flops }
    ICG* { incr gates }
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
note "cells $cells (flops $flops, clock gates $gates, SLVT [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]%)"
note "standard-cell area [format %.0f $cell_area] um2"

# OVERFLOW
# Global placement's last reported overflow, from its iteration table
set overflow "n/a"
set log_file $::env(LOG_DIR)/3_3_place_gp.log
if {[file exists $log_file]} {
  set channel [open $log_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\d+\s*\|\s*([0-9.]+)\s*\|\s*[0-9.e+]+\s*\|} $line -> value]} {
      set overflow $value
    }
  }
  close $channel
}
note "placement overflow $overflow"

# WORST PATHS
# The worst endpoints, one line each: slack, start and end; the unit is the name's first part. Paths
# from scan_en are listed apart, since only the flow's own SDC times that input at the core clock.
set functional 0
set scan_worst ""
note "worst setup paths (slow corner)"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [format %.1f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {$start eq "scan_en"} {
    if {$scan_worst eq ""} {
      set scan_worst $slack
    }
    continue
  }
  if {$functional < 20} {
    note "  $slack  $start -> $end"
  }
  incr functional
}
note "worst setup slack from scan_en $scan_worst ps"
close $record

# One line a run in the work folder's table
set table [open $::env(WORK_HOME)/run_table.txt a]
puts $table [join [list [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $::env(FLOW_VARIANT) $stage \
  [format %.1f [sta::time_sta_ui $setup_wns]] [format %.1f [sta::time_sta_ui $setup_tns]] \
  [format %.1f [sta::time_sta_ui $hold_fast]] $overflow [format %.0f $cell_area] $cells] "\t"]
close $table

report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew capacitance input_pin fanout} \
  -digits 1 > $::env(REPORTS_DIR)/flow_worst_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $::env(REPORTS_DIR)/flow_worst_hold.rpt
