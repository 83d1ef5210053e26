export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Units stay modules, so that cells carry their unit's name and equal registers of two units are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 400

# The kit's full adders are slow at this clock; ABC maps the arithmetic from plain gates
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
