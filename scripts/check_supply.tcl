# SUPPLY SHORTS
# make check-supply runs this through ORFS on CHECK_STAGE (default 6_final). A VDD shape that
# overlaps or touches a VSS shape on any metal layer, via plates included, is a short.
source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if {[env_var_exists_and_non_empty CHECK_STAGE]} {
  set stage $::env(CHECK_STAGE)
}
load_design $stage.odb $stage.sdc
source flow/grid_split.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shorts 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set power [supply_boxes [$block findNet VDD] $layer]
  set ground [supply_boxes [$block findNet VSS] $layer]
  set found 0
  foreach a $power {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $ground {
      lassign $b bx0 by0 bx1 by1
      if {min($ax1, $bx1) >= max($ax0, $bx0) && min($ay1, $by1) >= max($ay0, $by0)} {
        if {$found < 5} {
          puts [format "short on %s: VDD %s at %.3f %.3f against VSS %s at %.3f %.3f um" [$layer getName] \
            [lindex $a 4] [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}] \
            [lindex $b 4] [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}]]
        }
        incr found
      }
    }
  }
  puts [format "%-4s VDD shapes %6d, VSS shapes %6d, shorts %d" [$layer getName] [llength $power] [llength $ground] $found]
  incr shorts $found
}
if {$shorts > 0} {
  puts "SUPPLY CHECK FAIL: $shorts VDD to VSS shorts on $stage"
  exit 1
}
puts "SUPPLY CHECK PASS: no VDD to VSS short on $stage"
