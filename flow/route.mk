# GLOBAL ROUTE
# The stock steps repair design and timing on global-route parasitics and look for antennas; the hook
# reports the outcome at each corner.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# FILL
# Fillers alone. A decap cell has M1 shapes, and placed after routing it can break spacing to the
# wires. The platform appends its own list for each threshold voltage, hence the override.
override export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
