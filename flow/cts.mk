# The builder makes every buffer a BUFx12; the post-tree step sizes the leaves and the inner delay
# buffers down. The clock gates sit up to two deep; the builder takes each gate's own subtree as its
# insertion delay and pads the shallower branches to match.
# Leaf clusters are at most 20 um across, to hold clock slew under sign-off's 60 ps. The builder
# applies the limit to large trees only, and the post-tree step splits the wide leaves of small ones.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 20 -buf_list BUFx12_ASAP7_75t_R \
  -root_buf BUFx12_ASAP7_75t_R -repair_clock_nets
export PRE_CTS_TCL = flow/clock_tree.tcl

# Timing is repaired in POST_CTS_TCL, once the SRAM clocks are back and the port budgets count from
# the built tree. SDC_FILE is gone by this stage, so the constraints travel under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export CLOCK_TREE_SDC = flow/mrd_flow.sdc
export HOLD_SLACK_MARGIN = 10

# The stock report at the end of the step shows the slack from before that repair, and takes minutes
do-4_1_cts: export SKIP_REPORT_METRICS = 1
