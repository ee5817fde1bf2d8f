# the lane's targets with the pin sides swapped, a band that the floorplan does
# not block and a smaller side; the floorplan check must fail on each
source flow/ntd_lane/targets.tcl

set target(pin_sides) {
  west {bank_* entry_* wfill_* clk}
  north {job_* result_* rst_n scan_*}
}
lappend target(bands) {64.0 70.0}
set target(side_max) 120.0
