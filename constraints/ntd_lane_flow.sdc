source constraints/ntd_lane_func.sdc

# The flow leaves scan_en free and times it like a functional input, so that its buffer
# tree is built and the shift paths get hold repair. Sign-off holds it low in func and
# times it at 10 ns in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
