source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $micron}]
set core_south [expr {double([$core yMin]) / $micron}]
set core_north [expr {double([$core yMax]) / $micron}]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# extra M5 straps west of the SRAMs
# The multiply array and the threshold unit fill most of the lane west of the SRAMs,
# and across each band the M5 straps carry its current alone. A second set halfway
# between the others, up to the SRAM pin edge, halves the current of each strap.
set memories [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set inst
}]
set pin_edge [expr {double([tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] xMin}]]) / $micron}]
set count [expr {int(floor(($pin_edge - $core_west - 3.0) / 5.4)) + 1}]
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset 3.0 -number_of_straps $count

# M6 straps between the reserved bands
# Each free stretch of M6 gets its own straps, the outer ones 0.2 um inside its ends,
# so that the M5 straps cross a band with the shortest span that the band allows.
set stretches {}
set south $core_south
foreach band [lsort -real -index 0 $lane_bands] {
  lassign $band low high
  lappend stretches [list $south $low]
  set south $high
}
lappend stretches [list $south $core_north]
foreach stretch $stretches {
  lassign $stretch low high
  set span [expr {$high - $low - 0.4 - 0.672}]
  set count [expr {int(floor($span / 5.4)) + 2}]
  add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 \
    -pitch [expr {$span / ($count - 1)}] -offset [expr {$low + 0.344 - $core_south}] \
    -number_of_straps $count
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply pins on M4, reached by the M5 straps that cross the macros
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo [lrepeat 2 $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid memories -layers {M4 M5}
