create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/ntd_lane_boundary.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, scan_en included, so that both shift and the change to capture are timed
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top's registers drive the job, bank and fill inputs over the same wires in shift,
# so those inputs keep their functional minimum delay.
set_input_delay {*}$outside -min $inner_min $inner_inputs
