# the lane's targets with the pin sides swapped, a band that the floorplan does
# not block, a smaller side, a chain on the wrong clock and a fifth chain; the
# floorplan check must fail on each
source flow/ntd_lane/targets.tcl

set target(pin_sides) {
  west {bank_* entry_* wfill_* clk}
  north {job_* result_* rst_n scan_*}
}
lappend target(bands) {64.0 70.0}
set target(side_max) 120.0
set target(scan_chains) {0 clk 1 clk 2 clk 3 cfg_clk 4 clk}
