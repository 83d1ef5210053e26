source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set step $::env(VIEWS_STEP)
set resolved $views/mrd_$mode.sdc

# DESIGN
# Both corners are loaded, as in the flow, because the port budgets count from the register nearest
# the mean clock arrival at every corner
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_DATABASE)

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_DIR)/mrd_$corner.spef
  }
}
read_parasitics

# CONSTRAINTS
# The mode's own SDC sources the common one and the port budget procedures, and measures the clock
# arrival on the built tree. Its loads are set after the parasitics, which are then read again.
if {$step eq "write"} {
  set ::clock_tree_built 1
  source constraints/mrd_$mode.sdc
} elseif {$step eq "reread"} {
  read_sdc $resolved
} else {
  error "VIEWS_STEP is write or reread, not $step"
}
read_parasitics

# RESOLVED SDC
# write_sdc gives every command with its objects found and its numbers worked out, so the file
# needs neither the other constraint files nor the procedures
if {$step eq "write"} {
  write_sdc -no_timestamp -digits 3 $views/mrd_$mode.written.sdc
  set input [open $views/mrd_$mode.written.sdc r]
  set output [open $resolved w]
  puts $output "# Written by flow/views/constraints.tcl from constraints/mrd_$mode.sdc on [file tail $::env(VIEWS_DATABASE)]"
  puts -nonewline $output [read $input]
  close $input
  close $output
  file delete $views/mrd_$mode.written.sdc
}

# FIGURES
# The same figures from the mode's SDC and from the resolved one must agree
set figures [open $::env(VIEWS_REPORTS)/sdc_${mode}_$step.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $figures [format "%s setup_wns %.2f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $figures [format "%s setup_tns %.2f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $figures [format "%s hold_wns %.2f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $figures [format "%s hold_tns %.2f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts $figures "endpoints [sta::endpoint_count]"
sta::redirect_string_begin
check_setup -verbose
set warnings [string trim [sta::redirect_string_end]]
puts $figures "check_setup_lines [llength [split $warnings \n]]"
close $figures
puts $warnings
