set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# lanes in a row along the south edge, west to east, the last one flush
# with the core's east edge
set lanes [instances_of ntd_lane]
if {[llength $lanes] != 4} {
  error "expected 4 lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0 1] getMaster]
set lane_side [expr {double([$lane_master getWidth]) / $dbu}]
set lane_step [expr {$lane_side + $::env(LANE_CHANNEL_WIDTH)}]
# place_macro moves a macro east by up to a track pitch to put its pins on
# tracks, so the row starts 0.1 um short of the edge to stay in the core
set lane_x0 [expr {$core_east - 4 * $lane_side - 3 * $::env(LANE_CHANNEL_WIDTH) - 0.1}]
set index 0
foreach entry $lanes {
  lassign $entry name inst
  place_macro -macro_name $name -location [list [expr {$lane_x0 + $index * $lane_step}] $core_y] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}

# banks in pairs above each lane, pin edges facing the pair's channel and
# address pins at the south end near the bus strip
set banks [instances_of fakeram7_256x256]
if {[llength $banks] != 8} {
  error "expected 8 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_y [expr {$core_y + $lane_side + $::env(BUS_STRIP_HEIGHT)}]
set index 0
foreach entry $banks {
  lassign $entry name inst
  set centre [expr {$lane_x0 + ($index / 2) * $lane_step + $lane_side / 2}]
  if {$index % 2 == 0} {
    set x [expr {$centre - $::env(BANK_CHANNEL_WIDTH) / 2.0 - $bank_width}]
    set orientation R180
  } else {
    set x [expr {$centre + $::env(BANK_CHANNEL_WIDTH) / 2.0}]
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr index
}

foreach entry [concat $lanes $banks] {
  lassign $entry name inst
  set box [$inst getBBox]
  puts [format "macro %-28s %-6s %9.3f %9.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
