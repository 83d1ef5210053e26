export DESIGN_NAME = mrd
export DESIGN_NICKNAME = mrd
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE = flow/mrd_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The SRAM is a black box with no layout
export GDS_ALLOW_EMPTY = fakeram_256x64

# LIBRARIES AND CORNERS
# RVT comes first, so clock buffers are RVT; synthesis maps logic to LVT, the scan swap makes every
# flop RVT, and repair may take SLVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# STAGES
include flow/synth.mk
include flow/floorplan.mk
include flow/place.mk
include flow/cts.mk
include flow/route.mk
include flow/finish.mk
