# ROUTE ECO ON THE ROUTED DATABASE
# Runs on the route as the flow's router left it, before the fillers (5_2_route.odb), and writes
# 5_4_eco_routed.odb with the fillers placed, from which flow/eco.tcl goes on to timing. The router's
# pin access is the same as in the flow's route only without the fillers beside the cells. The signal
# nets that the router's violations name lose their wires and are routed again from fresh guides, with
# the rest of the route in place, by the router in a process of its own (flow/eco_router.tcl), which
# retries after a DRT-1231. The power grid is final from the floorplan on (flow/pdn_cuts.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router loop and the readers of its reports (flow/eco_router.tcl)
source flow/eco_router.tcl

set route_repair_limit 500
if {[env_var_exists_and_non_empty ECO_ROUTE_REPAIR_LIMIT]} {
  set route_repair_limit $::env(ECO_ROUTE_REPAIR_LIMIT)
}
set attempts 4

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

# Nets to route again: those that the markers name. Run v5's ECO with every signal net that had a
# pin within 2 um of a marker as well (5,587 nets) left 13,544 violations after the router's first
# pass, against the 312 it started from, so only the named nets are routed again.
set reroute [dict create]
foreach name $violation_nets {
  set net [eco_find_net $name]
  if {[eco_signal_net $net]} {
    dict set reroute [$net getName] $net
  }
}
puts "ECO: the route has $violations violations; routing again the [dict size $reroute] signal nets that they name"

# Guides for every net, then fresh guides for the nets that lose their wires
global_route
global_route -start_incremental
foreach net [dict values $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

eco_route 5_4_eco_route $attempts
lassign [eco_violations $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt] violations violation_nets violation_boxes
puts "ECO: $violations violations after routing again (5_4_eco_route_drc.rpt)"
file rename -force $::env(RESULTS_DIR)/5_4_eco_route_out.odb $::env(RESULTS_DIR)/5_4_eco_routed.odb
