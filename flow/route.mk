# GLOBAL ROUTE
# The stock steps repair design and timing on global-route parasitics and look for antennas; the hook
# reports the outcome at each corner.
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl

# DETAILED ROUTE
# Seven router passes (0 to 6). A bounded route writes its database even when a few violations stay,
# where an open-ended one can stall on them for hours and write nothing.
export DETAILED_ROUTE_END_ITERATION = 6

# ROUTE ECO
# Most violations that the ECO stage repairs by routing the nets they name again. Its router goes over
# the whole die in every pass and can leave more violations than it found, so it runs only when make's
# command line asks for it.
export ECO_ROUTE_REPAIR_LIMIT ?= 0

# FILL
# Fillers alone. A decap cell has M1 shapes, and placed after routing it can break spacing to the
# wires. The platform appends its own list for each threshold voltage, hence the override.
override export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
