# Target density of global placement, a little above the placer's utilization of 54%, so that no area
# is packed far above the average and pin access on M2 stays routable
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = flow/placement.tcl
export POST_RESIZE_TCL = flow/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl

# Slew repair aims 20% under each pin's limit, in placement, after the tree and at global route,
# because the extracted slew of the routed design comes out above the global-route estimate
export SLEW_MARGIN = 20
