source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# obstructions that kept M6 over the lanes free while the grid was built
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# supply pins on the net's M9 straps under each bump, so that the grid is fed
# where the package feeds it
set m9 [[ord::get_db_tech] findLayer M9]
set half_width [expr {round($::bump_strap_width / 2 * $dbu)}]
set half_pad [expr {round($::bump_pad / 2 * $dbu)}]
set die [$block getDieArea]
foreach site [bump_sites [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] {
  lassign $site name x y
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set centre_y [expr {round($y * $dbu)}]
  foreach strap [bump_straps $name $x] {
    set strap_x [expr {round($strap * $dbu)}]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [expr {$strap_x - $half_width}] [expr {$centre_y - $half_pad}] \
      [expr {$strap_x + $half_width}] [expr {$centre_y + $half_pad}]
    $pin setPlacementStatus FIRM
  }
}
