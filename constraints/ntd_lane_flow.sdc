source constraints/ntd_lane_func.sdc

# The flow leaves scan_en free, so that its buffer tree is built and the shift paths get
# hold repair. It switches only in shift, with 10 ns cycles, so here it may take the
# whole core cycle. Sign-off holds it low in func and times it at 10 ns in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
