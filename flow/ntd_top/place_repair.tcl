# setup repair at every corner on the placed cells, ahead of the clock tree,
# then legal positions again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
