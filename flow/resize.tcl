# SETUP REPAIR
# The clock tree comes later, so setup is repaired here on ideal clocks and placement parasitics,
# with the SDC's derates and uncertainty. SLVT is open to it; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# DETECTOR REGION
# Buffers that repair added inside the detector's units join its region before legalization
set block [ord::get_db_block]
set group [$block findGroup detector]
foreach inst [$block getInsts] {
  if {([string match {u_acs[./]*} [$inst getName]] || [string match {u_survivor[./]*} [$inst getName]])
      && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
