# job and result stages beside their lanes
# Each lane's copy of the dispatcher (g_dispatch[i].u_dispatch) and its result stage
# (g_result[i].u_stage) are kept in the channel west of the lane, each at the height
# of the lane's reserved M6 bands that its bus takes west over the lanes nearer the
# port. The job bus takes bands 2 and 3, and the result buses of u_lane1 to u_lane3
# one band each (LANE_RESULT_BANDS), because the global router's capacity of about
# 94 tracks a band, after the platform's adjustment, held neither the job bus nor
# two result buses, and their overflow detoured through the bus strip on M2 to M5.
source [file join [file dirname [info script]] .. ntd_lane bands.tcl]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(LANE_STAGE_GAP) * $micron)}]
set width [expr {round($::env(LANE_STAGE_WIDTH) * $micron)}]
set result_reach [expr {round($::env(LANE_RESULT_STAGE_HEIGHT) * $micron / 2)}]
set job_reach [expr {round($::env(LANE_JOB_STAGE_HEIGHT) * $micron / 2)}]

proc band_middle {bands index} {
  set band [lindex $bands $index]
  return [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
}

proc stage_members {prefix} {
  set members {}
  # odb keeps the brackets of generate blocks escaped
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 802 "no cells of $prefix"
  }
  return $members
}

proc stage_region {name members west south east north} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $south $east $north
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 803 [format "%s: %d cells in %.2f to %.2f x %.2f to %.2f um" $name [llength $members] \
    [expr {double($west) / $micron}] [expr {double($east) / $micron}] \
    [expr {double($south) / $micron}] [expr {double($north) / $micron}]]
}

set job_middle [expr {(([band_middle $lane_bands 2] + [band_middle $lane_bands 3]) / 2)}]
foreach index {0 1 2 3} band $::env(LANE_RESULT_BANDS) {
  set lane [$block findInst u_lane$index]
  if {$lane eq "NULL"} {
    utl::error FLW 801 "no instance u_lane$index"
  }
  set box [$lane getBBox]
  set east [expr {[$box xMin] - $halo}]
  set west [expr {$east - $width}]

  set result_y [expr {[$box yMin] + round([band_middle $lane_bands $band] * $micron)}]
  stage_region result_stage$index [stage_members "g_result\[$index\].u_stage/"] \
    $west [expr {$result_y - $result_reach}] $east [expr {$result_y + $result_reach}]

  set job_y [expr {[$box yMin] + round($job_middle * $micron)}]
  stage_region job_stage$index [stage_members "g_dispatch\[$index\].u_dispatch/"] \
    $west [expr {$job_y - $job_reach}] $east [expr {$job_y + $job_reach}]
}
