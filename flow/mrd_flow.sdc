source constraints/mrd_func.sdc

# SCAN ENABLE
# The flow releases scan enable so that repair also sees the shift paths, hold above all
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 555 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
