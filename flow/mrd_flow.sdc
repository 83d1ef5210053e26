source constraints/mrd_func.sdc

# SCAN ENABLE
# The flow releases scan enable so that repair also sees the shift paths, hold above all
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 555 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Setup from scan enable is not timed in the flow. Both sign-off modes hold scan_en constant by case
# analysis (0 in func, 1 in shift), so no path from it is timed at sign-off; its 555 ps input delay
# counts from a register's clock latency, and its paths to the ring clock's scan enables, bounded by
# one core period, would otherwise hold up repair. Hold from it stays timed.
set_false_path -setup -from [get_ports scan_en]
