# setup repair at both corners on the placed cells, ahead of the clock tree,
# then legal positions again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
