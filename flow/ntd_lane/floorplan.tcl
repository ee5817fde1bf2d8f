source [file join [file dirname [info script]] bands.tcl]

# reserved bands
# A routing blockage over the die's width keeps lane wires out of each band. The power
# grid puts its straps on the same layer only between the bands.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $lane_band_layer]
set reserved 0
foreach band $lane_bands {
  lassign $band low high
  if {$low < 0 || $high * $micron > [$die yMax]} {
    utl::error FLW 731 "band $low to $high um lies outside the die"
  }
  set reserved [expr {$reserved + $high - $low}]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {round($low * $micron)}] \
    [$die xMax] [expr {round($high * $micron)}]
}
if {$reserved * $micron < [$die dy] / 3.0} {
  utl::error FLW 732 "the bands hold $reserved um, less than a third of the lane's height"
}

# scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
