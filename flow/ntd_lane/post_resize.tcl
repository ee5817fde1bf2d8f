# setup repair at placement
# The stock flow first repairs setup after the clock tree. Repairing here, where SLVT
# may replace the mapped LVT and RVT cells, lets the placed netlist be judged against
# the period, and detailed placement then legalizes the resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns -max
