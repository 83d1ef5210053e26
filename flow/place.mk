# Target density of global placement, a little above the placer's utilization of 54%. At 0.62 the
# placer packed cells well above the average, and the detailed router's markers rose with the local
# cell density (runs/route.rst); spread closer to the average, pin access is less crowded.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = flow/placement.tcl
export POST_RESIZE_TCL = flow/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# Slew repair aims 20% under each pin's limit, in placement, after the tree and at global route. In
# the routed run v3 the extracted slew of 17 register-file pins reached 0.353 ns at SS against the
# 0.32 ns limit that the global-route estimate had met.
export SLEW_MARGIN = 20
