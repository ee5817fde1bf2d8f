source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# slack
puts "setup at slow"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 30 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout} \
  -unique_paths_to_endpoint

# failing setup endpoints by top-level instance
set failing $::env(REPORTS_DIR)/3_lane_failing_endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 100000 -slack_max 0 \
  -format end > $failing
set stream [open $failing]
set by_unit {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
  set instance [expr {[string match {*/*} $endpoint] ? [file dirname $endpoint] : $endpoint}]
  set unit [expr {[string match {*/*} $instance] ? [lindex [split $instance /] 0] : "(lane)"}]
  dict lappend by_unit $unit $slack
}
close $stream
puts "failing setup endpoints at slow"
dict for {unit slacks} $by_unit {
  puts [format "  %-16s %6d  worst %8.2f ps  total %10.1f ps" $unit [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}

puts "hold at fast"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# cells by top-level instance and by threshold voltage
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set by_unit {}
set by_voltage {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {*DECAP*} [$master getName]] ||
      [string match {FILLER*} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set unit [lindex [split [$inst getName] /] 0]
  dict incr by_unit [expr {[string match {*/*} [$inst getName]] ? $unit : "(lane)"}]
  dict incr by_voltage [lindex [split [$master getName] _] end]
}
puts "cells $cells"
dict for {unit count} $by_unit {
  puts [format "  %-24s %6d" $unit $count]
}
dict for {voltage count} $by_voltage {
  puts [format "  %-4s %6d  %.1f%%" $voltage $count [expr {100.0 * $count / $cells}]]
}

# utilization over the core that the macros and their halos leave free
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set free [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {max(double([$box xMin]) / $micron - $halo_x, double([$core xMin]) / $micron)}]
  set east [expr {min(double([$box xMax]) / $micron + $halo_x, double([$core xMax]) / $micron)}]
  set south [expr {max(double([$box yMin]) / $micron - $halo_y, double([$core yMin]) / $micron)}]
  set north [expr {min(double([$box yMax]) / $micron + $halo_y, double([$core yMax]) / $micron)}]
  lappend macro_boxes [list $west $south $east $north]
}
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box west south east north
    lappend xs $west $east
    lappend ys $south $north
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      foreach box $boxes {
        lassign $box west south east north
        if {$x > $west && $x < $east && $y > $south && $y < $north} {
          set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}
set macro_area [union_area $macro_boxes]
puts [format "utilization %.1f%%: %.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros and halos" \
  [expr {100.0 * $cell_area / ($free - $macro_area)}] $cell_area $free $macro_area]
