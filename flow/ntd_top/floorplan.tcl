# outline from the lane abstract: the west column and four lanes with their
# channels across, lanes, bus strip and banks up. The die is made exactly
# 2:1, and what the row of lanes leaves over goes to the west column.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [[ord::get_db] findMaster ntd_lane]
set bank [[ord::get_db] findMaster fakeram7_256x256]
set lane_side [expr {double([$lane getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set core_width [expr {$::env(WEST_COLUMN_WIDTH) + 4 * $lane_side + 3 * $::env(LANE_CHANNEL_WIDTH)}]
set core_height [expr {$lane_side + $::env(BUS_STRIP_HEIGHT) + $bank_height}]

# rows are 0.27 um, so a height of k rows gives a width of 2k rows on the 0.054 um site grid
set row 0.27
set die_height [expr {ceil(max($core_width + 2 * $margin_x, 2 * ($core_height + 2 * $margin_y)) / 2 / $row) * $row}]
set die_width [expr {2 * $die_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
puts "ntd_top die $::env(DIE_AREA), core $::env(CORE_AREA), lane side $lane_side"
