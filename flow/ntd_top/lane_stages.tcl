# result stages beside their lanes
# Each g_result[i].u_stage is kept in the channel west of its lane, level with the
# lane's result pins. Left to the placer, the stage spread between the lane and the
# merge unit, and its loop from lane_ready back to itself crossed a lane twice.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(RESULT_STAGE_GAP) * $micron)}]
set width [expr {round($::env(RESULT_STAGE_WIDTH) * $micron)}]
set reach [expr {round($::env(RESULT_STAGE_HEIGHT) * $micron / 2)}]

for {set index 0} {$index < 4} {incr index} {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    utl::error FLW 801 "no instance u_lane$index"
  }
  set pins [lmap iterm [$lane getITerms] {
    if {![string match result_* [[$iterm getMTerm] getName]]} continue
    set iterm
  }]
  set low [tcl::mathfunc::min {*}[lmap iterm $pins {[$iterm getBBox] yMin}]]
  set high [tcl::mathfunc::max {*}[lmap iterm $pins {[$iterm getBBox] yMax}]]
  set pin_y [expr {($low + $high) / 2}]
  set east [expr {[[$lane getBBox] xMin] - $halo}]
  set west [expr {$east - $width}]

  # odb keeps the brackets of generate blocks escaped
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "g_result\[$index\].u_stage/" [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 802 "no cells of g_result\[$index\].u_stage"
  }

  set region [odb::dbRegion_create $block result_stage$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west [expr {$pin_y - $reach}] $east [expr {$pin_y + $reach}]
  set group [odb::dbGroup_create $region result_stage$index]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 803 [format "result stage %d: %d cells in %.2f to %.2f x %.2f to %.2f um" $index [llength $members] \
    [expr {double($west) / $micron}] [expr {double($east) / $micron}] \
    [expr {double($pin_y - $reach) / $micron}] [expr {double($pin_y + $reach) / $micron}]]
}
