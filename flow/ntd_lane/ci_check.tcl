# usage: tclsh flow/ntd_lane/ci_check.tcl RUN_DIRECTORY

set run [lindex $argv 0]
set failures 0

proc rule {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

proc lines {file} {
  if {![file readable $file]} {
    return ""
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [split $text "\n"]
}

proc matching {pattern text} {
  return [lsearch -all -inline -regexp $text $pattern]
}

proc first {found} {
  return [string trim [lindex $found 0]]
}

# stages
set stages {1_2_yosys 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell
  2_4_floorplan_pdn 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized
  3_5_place_dp}
foreach stage $stages {
  set log($stage) [lines $run/logs/$stage.log]
  rule stage/$stage [expr {[llength [matching {^Elapsed time:} $log($stage)]] > 0}] \
    "log $run/logs/$stage.log [expr {[llength $log($stage)] ? {read} : {missing}}]"
}
rule stage/database [file readable $run/3_place.odb] "$run/3_place.odb"

# constraints that match nothing
set read [matching {^read_sdc .*1_2_yosys\.sdc} $log(1_synth)]
rule sdc/read [expr {[llength $read] == 1}] "the project SDC is read in 1_synth"
set unmatched {}
foreach stage [lrange $stages 1 end] {
  lappend unmatched {*}[matching {\[(WARNING|ERROR) STA-0[0-9]+\] .*(not found|no valid objects)} $log($stage)]
}
rule sdc/matched [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] names that match nothing [first $unmatched]"

# unconstrained endpoints and other gaps that check_setup finds
set setup [lines $run/reports/3_check_setup.rpt]
set complaints [matching {\S} $setup]
rule timing/check_setup [expr {[file readable $run/reports/3_check_setup.rpt] && [llength $complaints] == 0}] \
  [expr {[file readable $run/reports/3_check_setup.rpt] ? "[llength $complaints] lines [first $complaints]" : "no report"}]

# macros
set legal [matching {FLW-0723} $log(3_5_place_dp)]
set illegal [matching {FLW-0722} $log(3_5_place_dp)]
rule macros/legal [expr {[llength $legal] > 0 && [llength $illegal] == 0}] \
  "[llength $legal] legal, [llength $illegal] illegal [first $illegal]"
set checked [matching {FLW-0012\] Placement violations} $log(3_5_place_dp)]
rule macros/check_placement [expr {[llength $checked] == 1}] "detailed placement check ran and passed"

# supplies
foreach stage {2_4_floorplan_pdn 3_5_place_dp} {
  foreach net {VDD VSS} {
    set connected [matching "PSM-0040\\\] All shapes on net $net are connected" $log($stage)]
    rule supply/$stage/$net [expr {[llength $connected] == 1}] "check_power_grid on $net"
  }
  set broken [matching {PSM-00(38|39|69)} $log($stage)]
  rule supply/$stage/shapes [expr {[llength $broken] == 0}] \
    "[llength $broken] unconnected shapes or instances [first $broken]"
}
set pins [matching {FLW-0721\]} $log(3_5_place_dp)]
rule supply/pins [expr {[llength $pins] == 1 && [regexp {\] 0 supply pins} [lindex $pins 0]]}] \
  [expr {[llength $pins] ? [first $pins] : "no count of supply pins"}]

if {$failures} {
  puts "LANE CI FAIL $failures rules"
  exit 1
}
puts "LANE CI PASS"
