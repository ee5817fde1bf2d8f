source [file join [file dirname [info script]] bands.tcl]

# outline and macros
# the plan's 110 to 115 um assumed 27,000 cells; the 9,071 um2 of cells in
# the first routed lane need 144.3 um for 54% in the final layout
set target(side_min) 143.5
set target(side_max) 146.0
set target(macro_master) fakeram7_64x256
set target(macro_count) 2
set target(macro_orient) {R0 MX}
set target(macro_edge_gap) 0.1
set target(macro_halo) 2.16

# Placed utilization, before the clock tree, hold buffers and timing repair. Without
# clock gates the placed lane already stands near the 54% that it was sized for, and
# the final layout reached 56.7% (runs, lane to GDS).
set target(utilization_min) 50.0
set target(utilization_max) 56.0

# pins and routing
set target(pin_sides) {
  north {bank_* entry_* wfill_* clk}
  west {job_* result_* rst_n scan_*}
}
set target(flow_config) flow/ntd_lane/config.mk
set target(max_layer) M6
set target(band_layer) $lane_band_layer
set target(bands) $lane_bands
set target(band_share) 0.33

# scan
set target(scan_cell) SDFH*
set target(scan_enable) scan_en
set target(scan_exempt) {fakeram7_64x256}
set target(scan_chains) {0 clk 1 clk 2 clk 3 clk}
