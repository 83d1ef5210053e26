# Outline of the L (um) and the fractions of it that the notch takes
export OUTLINE_WIDTH = 151.9
export OUTLINE_HEIGHT = 151.9
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.45
export OUTLINE_MARGIN = 2.16

# SRAM keep-out, and the channel between the two columns (um)
export SRAM_KEEPOUT = 2.5
export SRAM_CHANNEL = 10.0
# Gap (um) between the two SRAMs of a column, six M4 tracks: the upper SRAM's lowest pin must clear
# the obstruction of the SRAM below, and its pins must stay on their tracks
export SRAM_STACK_GAP = 0.288
export MACRO_ROWS_HALO_X = $(SRAM_KEEPOUT)
export MACRO_ROWS_HALO_Y = $(SRAM_KEEPOUT)

# Density of the detector's own cells in its region, and the gap (um) between the region and the
# decision pins
export DETECTOR_REGION_DENSITY = 0.5
export DETECTOR_REGION_GAP = 4

# Most cell area, in percent, that global placement may put in the cluster relief beside the notch's
# corner
export CLUSTER_RELIEF_DENSITY = 45

# Width (um) of the routing obstruction band on M2 to M7 outside the notch's west and south edges
export NOTCH_BAND = 0.5

export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export PDN_TCL = flow/pdn.tcl
# Rows of V5 cuts in the SRAM stacks, after pdngen
export POST_PDN_TCL = flow/pdn_cuts.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ABC's buffers are dropped, and placement buffers on its wire estimates instead. Setup repair at the
# floorplan has no wires to work from.
export REMOVE_ABC_BUFFERS = 1
