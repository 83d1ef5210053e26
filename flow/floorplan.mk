# Outline of the L (um) and the fractions of it that the notch takes
export OUTLINE_WIDTH = 151.9
export OUTLINE_HEIGHT = 151.9
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.45
export OUTLINE_MARGIN = 2.16

# SRAM keep-out, and the channel between the two columns (um)
export SRAM_KEEPOUT = 2.5
export SRAM_CHANNEL = 10.0
# Gap (um) between the two SRAMs of a column: the upper SRAM's first output pin stands 0.048 um above
# its lower edge, too close to the obstruction of an abutting SRAM below for the router (runs/route.rst).
# It is a multiple of the 48 nm M4 track pitch, so that the upper SRAM's pins stay on their tracks.
export SRAM_STACK_GAP = 0.288
export MACRO_ROWS_HALO_X = $(SRAM_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(SRAM_KEEPOUT)

# Density of the detector's own cells in its region, and the gap (um) between the region and the
# decision pins
export DETECTOR_REGION_DENSITY = 0.5
export DETECTOR_REGION_GAP = 4

# Most cell area, in percent, that the placer may put in the partial blockage west of the notch's
# corner where run v5's last router violations clustered (flow/floorplan.tcl)
export CLUSTER_RELIEF_DENSITY = 45

# Width (um) of the routing obstruction band on M2 to M7 outside the notch's west and south edges
# (flow/floorplan.tcl)
export NOTCH_BAND = 0.5

export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
# Rows of V5 cuts in the SRAM stacks, after pdngen
export POST_PDN_TCL = flow/pdn_cuts.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ABC's buffers are dropped before any placement, and placement buffers by wire instead. Setup repair
# at the floorplan, the alternative, has no wires to work from and only spins.
export REMOVE_ABC_BUFFERS = 1
