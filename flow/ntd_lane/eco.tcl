source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc destroy_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      destroy_wire $net
      incr count
    }
  }
  utl::info FLW 778 "wires of $count nets destroyed, to be routed from their guides"
}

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
# so repair keeps a setup margin of 20 ps.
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
  destroy_wire $net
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
  destroy_wire $net
  utl::info FLW 773 "rerouting [$net getName]"
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# detailed routing
# The incremental route stopped in its second pass with DRT-1231 (a pin without access
# point) on a cell whose nets, neighbours and access points the ECO had not changed,
# and its first pass had rerouted the whole lane anyway. By default the lane is therefore
# routed from its guides with every signal wire destroyed, as the base lane was routed.
# ECO_ROUTE=incremental keeps the untouched wires and falls back to that on DRT-1231.
# The caught error holds only the code, so tee keeps the router's output for the pins.
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
if {$::env(ECO_ROUTE) ni {guides incremental}} {
  utl::error FLW 771 "ECO_ROUTE is $::env(ECO_ROUTE), not guides or incremental"
}
set from_guides [expr {$::env(ECO_ROUTE) eq "guides"}]
if {$from_guides} {
  destroy_signal_wires $block
}
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  if {$pins eq {}} {
    utl::error FLW 775 "detailed routing after the repair failed: $message"
  }
  if {$from_guides} {
    utl::error FLW 777 "detailed routing from the guides lost access points: [join $pins]"
  }
  utl::warn FLW 776 "no access point on [join $pins], the lane is routed again from its guides"
  destroy_signal_wires $block
  set from_guides 1
}
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
utl::info FLW 779 "$markers markers after detailed routing, attempt $attempt"

check_antennas
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
