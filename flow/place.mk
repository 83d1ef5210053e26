export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/placement.tcl
export POST_RESIZE_TCL = flow/resize.tcl
export POST_DETAIL_PLACE_TCL = flow/detail_place.tcl
