set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# pins one after another along an edge from a start coordinate, west pins
# upward on M4 and north or south pins eastward on M5
proc place_row {edge start pitch names} {
  set die [[ord::get_db_block] getDieArea]
  set die_height [expr {double([$die yMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set offset $start
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size {0.2 0.024} -force_to_die_boundary }
      north { place_pin -pin_name $name -layer M5 -location [list $offset $die_height] -pin_size {0.024 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer M5 -location [list $offset 0] -pin_size {0.024 0.2} -force_to_die_boundary }
    }
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

set lane_side [expr {double([[[ord::get_db] findMaster ntd_lane] getWidth]) / $dbu}]
set lane_step [expr {$lane_side + $::env(LANE_CHANNEL_WIDTH)}]
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set lane_x0 [expr {$core_east - 4 * $lane_side - 3 * $::env(LANE_CHANNEL_WIDTH)}]

# west edge: test pins of the top and of u_lane0 at the south end, then
# texels and requests beside u_lane0, clock and reset at the bus strip
set west_test [concat scan_en [bits scan_in 4] [bits scan_out 4] \
  {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]}]
place_row west [expr {$core_y + 3}] 0.48 $west_test
place_row west [expr {$core_y + 20}] 0.384 [concat tex_valid tex_ready [bits tex_data 72]]
place_row west [expr {$core_y + 60}] 0.384 [concat req_valid req_ready [bits req_data 40]]
set strip_y [expr {$core_y + $lane_side + $::env(BUS_STRIP_HEIGHT) / 2.0}]
place_row west [expr {$strip_y - 4}] 8 {rst_n clk}

# north edge: fill port at the west end, near the request intake and slot
# tracker that its weight words hold back within one cycle
set fill [concat fill_valid fill_ready [bits fill_addr 12] [bits fill_data 256]]
place_row north [expr {$core_x + 4}] 0.48 $fill

# south edge: register port under the west column
set register [concat cfg_clk cfg_rst_n cfg_req cfg_ack cfg_we [bits cfg_addr 4] [bits cfg_wdata 32] [bits cfg_rdata 32]]
set register_pitch 0.336
place_row south [expr {($core_x + $lane_x0 - [llength $register] * $register_pitch) / 2}] $register_pitch $register

# south edge: chains of u_lane1 to u_lane3 in the channel west of each lane
for {set lane 1} {$lane < 4} {incr lane} {
  set chains {}
  for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set channel_centre [expr {$lane_x0 + $lane * $lane_step - $::env(LANE_CHANNEL_WIDTH) / 2.0}]
  place_row south [expr {$channel_centre - [llength $chains] * 0.48 / 2}] 0.48 $chains
}
