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
# Each pin takes the x edges of the strap drawn under it, because the bump centres
# fall off the manufacturing grid by 1 nm on this die, and a pin drawn from the
# centre left a 1 nm sliver of M9 beside the strap.
set m9 [[ord::get_db_tech] findLayer M9]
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
    set edges {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9} continue
        if {[$box xMin] <= $strap_x && $strap_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
          set edges [list [$box xMin] [$box xMax]]
        }
      }
    }
    if {$edges eq {}} {
      utl::error FLW 811 [format "no %s strap on M9 under the bump at %.3f, %.3f um" $name $strap $y]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m9 [lindex $edges 0] [expr {$centre_y - $half_pad}] \
      [lindex $edges 1] [expr {$centre_y + $half_pad}]
    $pin setPlacementStatus FIRM
  }
}
