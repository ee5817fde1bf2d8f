source constraints/ntd_top_func.sdc

# The flow leaves scan_en free, so that its buffer tree is built and the shift paths get
# hold repair. It switches only in shift, where both clocks run at 10 ns, and sign-off
# holds it low in func and times it at 10 ns in shift, so here its paths get the shift
# period. Held to one core cycle, the tree from the west port to u_lane3 and the far
# banks made up most of the failing endpoints after the clock tree (runs, top grid,
# trunk and repair).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
