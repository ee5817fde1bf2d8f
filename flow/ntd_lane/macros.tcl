set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set memories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set inst
  }]]
if {[llength $memories] != 2} {
  utl::error FLW 701 "expected two fakeram7_64x256 instances, found [llength $memories]"
}

# pin track grids
# The SRAM pins are 0.036 um stubs on M4 at the macro's west edge. Each macro is moved
# up to the first position at which its pins fall on the M4 tracks, in either
# orientation, and west until an M5 track runs through the middle of the stubs. With
# the stubs between two M5 tracks, the router reached two of them through a via
# beside the stub, whose M4 enclosure overlapped the macro's M4 blockage.
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
lassign [[$block findTrackGrid $m5] getGridPatternX 0] column_origin column_count column_pitch
proc pin_offset {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [$mterm getMPins] 0] getGeometry]
    set centre [expr {([[lindex $box 0] yMin] + [[lindex $box 0] yMax]) / 2}]
    if {$orient eq "MX"} {
      return [expr {[$master getHeight] - $centre}]
    }
    return $centre
  }
}
proc pin_column {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [$mterm getMPins] 0] getGeometry]
    return [expr {([[lindex $box 0] xMin] + [[lindex $box 0] xMax]) / 2}]
  }
}
proc on_track {y offset origin pitch} {
  set phase [expr {($y + $offset - $origin) % $pitch}]
  if {$phase == 0} {
    return $y
  }
  return [expr {$y + $pitch - $phase}]
}

# stack along the east edge, pins facing west
# The lower macro is R0 and the upper MX, so that their address, enable and clock
# pins meet in the middle of the stack.
set y [$core yMin]
foreach inst $memories orient {R0 MX} {
  set master [$inst getMaster]
  set x [expr {[$core xMax] - [$master getWidth]}]
  set x [expr {$x - ($x + [pin_column $master] - $column_origin) % $column_pitch}]
  set y [on_track $y [pin_offset $master $orient] $track_origin $track_pitch]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y + [$master getHeight]}]
}
if {$y > [$core yMax]} {
  utl::error FLW 702 "the SRAM stack ends [expr {double($y - [$core yMax]) / $micron}] um above the core"
}
