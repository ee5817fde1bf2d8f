source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at slow, hold at fast
puts "setup at slow"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap} \
  -unique_paths_to_endpoint
puts "hold at fast"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# cells of the top's own logic, by unit and threshold voltage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set taps 0
set area 0.0
set by_unit {}
set by_voltage {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set name [$inst getName]
  dict incr by_unit [expr {[string match {*/*} $name] ? [lindex [split $name /] 0] : "(top)"}]
  dict incr by_voltage [lindex [split [$master getName] _] end]
}
puts [format "cells %d, area %.1f um2, taps %d" $cells $area $taps]
foreach unit [lsort -dictionary [dict keys $by_unit]] {
  puts [format "  %-28s %6d" $unit [dict get $by_unit $unit]]
}
dict for {voltage count} $by_voltage {
  puts [format "  %-4s %6d  %.1f%%" $voltage $count [expr {100.0 * $count / $cells}]]
}

# outline and macros
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f x %.3f um, core (%.3f %.3f) (%.3f %.3f)" \
  [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
  [expr {double([$core xMin]) / $micron}] [expr {double([$core yMin]) / $micron}] \
  [expr {double([$core xMax]) / $micron}] [expr {double([$core yMax]) / $micron}]]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %-36s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
