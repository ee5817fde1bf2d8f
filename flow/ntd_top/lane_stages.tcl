# job and result stages beside their lanes
# Each lane's copy of the dispatcher (g_dispatch[i].u_dispatch) and its result stage
# (g_result[i].u_stage) are kept in the channel west of the lane. The copy stands at
# the height of bands 2 and 3 of the lane's reserved M6, so that the job bus from the
# hash unit can take both bands over the lanes, since the global router counts about
# 94 tracks a band after the platform's adjustment. The result stage stands at the
# band given in LANE_RESULT_BANDS, by the lane's result pins.
# The placer keeps every other cell out of a region. The result stage's region spans
# the channel, as in run top-r3c; with half the channel free beside it the placer
# spread the merge unit's select along the free half, and the result path read
# -330.9 ps at the clock tree (run top-r4b). The job stage's region takes the half
# of the channel beside the lane from the result region up, and the other half stays
# free for the repeaters and clock buffers of the buses that pass.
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
  set middle [expr {$east - $width}]
  set west [expr {$middle - $width}]

  set result_y [expr {[$box yMin] + round([band_middle $lane_bands $band] * $micron)}]
  set result_y [expr {max($result_y, [[$block getCoreArea] yMin] + $result_reach)}]
  stage_region result_stage$index [stage_members "g_result\[$index\].u_stage/"] \
    $west [expr {$result_y - $result_reach}] $east [expr {$result_y + $result_reach}]

  set job_south [expr {max([$box yMin] + round($job_middle * $micron) - $job_reach, $result_y + $result_reach)}]
  stage_region job_stage$index [stage_members "g_dispatch\[$index\].u_dispatch/"] \
    $middle $job_south $east [expr {$job_south + 2 * $job_reach}]
}
