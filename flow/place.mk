# Target density of global placement, a little above the placer's utilization of 54%. At 0.62 the
# placer packed cells well above the average, and the detailed router's markers rose with the local
# cell density (runs/route.rst); spread closer to the average, pin access is less crowded.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = flow/placement.tcl
export POST_RESIZE_TCL = flow/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
