source constraints/ntd_top_func.sdc

# The flow leaves scan_en free, so that its buffer tree is built and the shift paths get
# hold repair. It switches only in shift, with 10 ns cycles, so here it may take the
# whole core cycle. Sign-off holds it low in func and times it at 10 ns in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# The same holds for the register-port flops that scan_en reaches, which the core's
# bound to cfg_clk would otherwise time against one core cycle.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks cfg_clk]
