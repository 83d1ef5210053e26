# FINAL REPORT
# The platform gives M8 and M9 no resistance, and the grid's own drop analysis stops on that
# (PSM-0021). The extracted parasitics are then read for each corner.
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
export POST_FINAL_REPORT_TCL = flow/final_timing.tcl
