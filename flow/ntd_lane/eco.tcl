source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# nets that the router left with markers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set stream [open $report]
set marked {}
foreach line [split [read $stream] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS} && $name ni $marked} {
      lappend marked $name
    }
  }
}
close $stream

# setup and hold repair on the routed lane
# Global-route parasitics read 13 ps better than extraction on the first routed lane,
# so repair keeps a setup margin of 20 ps. Only the nets that repair changes are
# routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 774 "[dict size $touched] nets on new, resized or moved cells to be routed again"

# rip up the marked nets
# The markers sit at SRAM pins, where the router kept the same access point on every
# pass. Their wires are destroyed and their global routes made again, so that the
# detailed router starts from new guides.
foreach name $marked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 772 "no net $name from $report"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  utl::info FLW 773 "rerouting [$net getName]"
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# A pin that lost its access point stops the router (DRT-1231), on nets that were not
# touched. Those nets are ripped up as well and the route is tried again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1} message]} {
    break
  }
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    utl::error FLW 775 "detailed routing after the repair failed: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::warn FLW 776 "no access point on $pin, its cell's nets are routed again"
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}
check_antennas
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
