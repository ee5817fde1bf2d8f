create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan_en is held low in functional operation, so only capture paths are timed in this mode
set_case_analysis 0 [get_ports scan_en]

source constraints/ntd_lane_boundary.sdc
source constraints/ntd_lane_budgets.sdc
