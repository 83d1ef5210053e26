# SETUP REPAIR ON THE LEGAL PLACEMENT
# Legalization moves cells of the crowded detector region far enough to make the best-state tree
# miss setup, so setup is repaired again here and the cells that repair touched are legalized.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

set block [ord::get_db_block]
set group [$block findGroup detector]
foreach inst [$block getInsts] {
  if {([string match {u_acs[./]*} [$inst getName]] || [string match {u_survivor[./]*} [$inst getName]])
      && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
detailed_placement
check_placement -verbose

# SUPPLIES
# Buffers that repair added since the grid was built join the rails by the grid's connection rules
global_connect
