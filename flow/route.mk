# GLOBAL ROUTE
# The stock steps repair design and timing on global-route parasitics and look for antennas; the hook
# reports the outcome at each corner.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# DETAILED ROUTE
# Four router passes (0 to 3). The full route of run v3 took 158 minutes at 14 threads to reach 196
# violations after its fourth pass, and could not end while two of its last 11 came from the
# floorplan (runs/route.rst). A bounded route writes its database, and the ECO stage reroutes the
# nets of the violations that are left.
export DETAILED_ROUTE_END_ITERATION = 3

# FILL
# Fillers alone. A decap cell has M1 shapes, and placed after routing it can break spacing to the
# wires. The platform appends its own list for each threshold voltage, hence the override.
override export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
