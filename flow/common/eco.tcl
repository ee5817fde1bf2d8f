source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# the flow's constraints as they now stand, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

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

# extracted parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef

# Nets that the repair creates or changes get the placement estimate, with the signal
# wires' capacitance scaled to what extraction read; every other net keeps its
# extracted parasitics, the clock nets included. With the global router's estimate,
# repair_design on the lane stopped with RSZ-0074 (a net's route missing a pin), and
# on the top it took two minutes for each thousand nets.
if {$::env(ECO_ROUTE) ni {incremental guides global}} {
  utl::error FLW 771 "ECO_ROUTE is $::env(ECO_ROUTE), not incremental, guides or global"
}
if {$::env(ECO_ROUTE) ne "global"} {
  global_route -start_incremental
}
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform [read $stream]
close $stream
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform -> resistance capacitance]} {
  utl::error FLW 770 "no signal wire estimate in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {$::env(ECO_CAPACITANCE_SCALE) * $capacitance}]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# clock pins far from their leaf buffer
# A register that repair moved after the tree was built can sit tens of microns from
# its leaf buffer, whose wire then gives its clock pin more slew than the tree's other
# pins (on the lane, 65.1 ps at SS for one pin 46 um from its leaf, where the rest read
# at most 31 ps). Each clock pin over ECO_CLOCK_SLEW_PS, the worst of the loaded
# corners, is moved to the nearest leaf net of the same clock whose own pins are all
# under the limit, and the two nets are extracted again from placement; the timing
# repair below then sees the new arrival.
# The tree builder names a net that drives registers clknet_leaf_N_ROOT or
# clknet_N_M__leaf_ROOT, where ROOT is the net that the tree was built on.
proc leaf_root {name} {
  if {[regexp {^clknet_(?:leaf_\d+|\d+_\d+__leaf)_(.+)$} $name -> root]} {
    return $root
  }
  return ""
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc nearest_leaf {block sink limit} {
  set sink_net [$sink getNet]
  set root [leaf_root [$sink_net getName]]
  set sink_location [[$sink getInst] getLocation]
  set best ""
  set best_distance 1e30
  foreach net [$block getNets] {
    if {$net eq $sink_net || [leaf_root [$net getName]] ne $root} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set location [$driver getLocation]
    set distance [expr {abs([lindex $location 0] - [lindex $sink_location 0]) \
      + abs([lindex $location 1] - [lindex $sink_location 1])}]
    if {$distance >= $best_distance} continue
    set clean 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr loads
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        set clean 0
        break
      }
    }
    # a leaf that the moves have emptied is no candidate
    if {$clean && $loads} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  set limit $::env(ECO_CLOCK_SLEW_PS)
  set moved 0
  set left {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 781 "no database pin for [get_full_name $pin]"
    }
    set old [$iterm getNet]
    if {[leaf_root [$old getName]] eq ""} {
      utl::warn FLW 782 "[get_full_name $pin] at [format %.1f $slew] ps is on [$old getName], not on a leaf net"
      continue
    }
    set net [nearest_leaf $block $iterm $limit]
    if {$net eq ""} {
      utl::error FLW 783 "no leaf net of the clock near [get_full_name $pin] with its pins under $limit ps"
    }
    $iterm disconnect
    $iterm connect $net
    destroy_wire $old
    destroy_wire $net
    if {[$old getName] ni $left} {
      lappend left [$old getName]
    }
    incr moved
    utl::info FLW 784 "[get_full_name $pin] at [format %.1f $slew] ps moved from [$old getName] to [$net getName]"
  }
  utl::info FLW 785 "$moved clock pins over $limit ps moved to a nearer leaf"
  # leaf nets that the moves emptied
  # In the top's first rebuild stage all 20 registers on one leaf net were over the
  # limit and moved, which left its leaf buffer driving a net of one pin. The global
  # router gives such a net no guide, and detailed routing stopped with DRT-0222 on the
  # buffer's output. A leaf buffer left without loads is removed with its net, and the
  # net that fed it loses its wire, to be routed again.
  set removed 0
  foreach name $left {
    set old [$block findNet $name]
    set loads [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} continue
    set driver [net_driver $old]
    if {$driver eq ""} {
      utl::error FLW 870 "$name lost its loads and has no driver"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        destroy_wire [$iterm getNet]
      }
    }
    utl::info FLW 871 "[$driver getName] and $name removed, with no load left"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    incr removed
  }
  utl::info FLW 872 "$removed leaf buffers left without loads removed"
  # The two nets of each move lost their wires, so extraction leaves them to the
  # placement estimate, as it does for the nets that the repair changes.
  if {$moved} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    report_worst_slack -max
    report_worst_slack -min
  }
}

# delay buffers of an earlier window too weak for their clock pins
# In top-eco2-6 one BUFx6f_ASAP7_75t_R drove the 33 registers of g_result[2]'s stage
# over a routed net that gave 13 of them 65.2 ps of slew at TT against 60 ps. A
# delay buffer of the window (named clkdelay) that drives a clock pin over
# ECO_CLOCK_SLEW_PS takes ECO_CLOCK_STRONG_CELL instead.
if {[info exists ::env(ECO_CLOCK_STRONG_CELL)] && $::env(ECO_CLOCK_STRONG_CELL) ne ""} {
  set strong [lindex [get_lib_cells */$::env(ECO_CLOCK_STRONG_CELL)] 0]
  set resized {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clkdelay* [$driver getName]]} continue
    if {[[$driver getMaster] getName] eq $::env(ECO_CLOCK_STRONG_CELL)} continue
    dict set resized [$driver getName] [$iterm getNet]
  }
  dict for {name net} $resized {
    replace_cell [get_cells $name] $strong
    destroy_wire $net
    utl::info FLW 759 "$name, driving [$net getName], now $::env(ECO_CLOCK_STRONG_CELL)"
  }
  if {[dict size $resized]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# early clock nets of one clock delayed into the window of the other level
if {[info exists ::env(ECO_CLOCK_EARLIEST_PS)] && $::env(ECO_CLOCK_EARLIEST_PS) ne ""} {
  set ::clock_window_spef $spef
  source [file join [file dirname [info script]] clock_window.tcl]
  clock_window_repair $block $::env(ECO_CLOCK_WINDOW_CLOCK) $::env(ECO_CLOCK_EARLIEST_PS) \
    $::env(ECO_CLOCK_DELAY_CELL) $::env(ECO_CLOCK_WINDOW_ROUNDS) $::env(ECO_CLOCK_WINDOW_SKIP) \
    $::env(ECO_SKEW_LAUNCH_PS)
  report_worst_slack -max
  report_worst_slack -min
}

# launch clocks of failing setup paths taken from earlier nets nearby, then their
# capture clocks delayed (clock_window.tcl)
proc eco_clock_skew {before after} {
  if {[info exists ::env(ECO_PULL_GAIN_PS)] && $::env(ECO_PULL_GAIN_PS) ne ""} {
    clock_pull_repair $::block $::env(ECO_CLOCK_WINDOW_CLOCK) $::env(ECO_SKEW_SETUP_PS) \
      $::env(ECO_PULL_GAIN_PS) $::env(ECO_PULL_DISTANCE_UM) $::env(ECO_SKEW_LAUNCH_PS) \
      $::env(ECO_CLOCK_EARLIEST_PS) $::env(ECO_CLOCK_WINDOW_SKIP) $before $after
  }
  if {[info exists ::env(ECO_SKEW_ROUNDS)] && $::env(ECO_SKEW_ROUNDS) ne ""} {
    clock_skew_repair $::block $::env(ECO_CLOCK_WINDOW_CLOCK) $::env(ECO_SKEW_SETUP_PS) \
      $::env(ECO_SKEW_LAUNCH_PS) $::env(ECO_SKEW_STEP_PS) $::env(ECO_SKEW_PORT_PS) \
      $::env(ECO_CLOCK_DELAY_CELL) $::env(ECO_SKEW_ROUNDS) $::env(ECO_CLOCK_WINDOW_SKIP) $before $after
  }
  report_worst_slack -max
  report_worst_slack -min
}
set ::clock_window_spef $spef
source [file join [file dirname [info script]] clock_window.tcl]
eco_clock_skew "" ""

# clock network held while the data paths are repaired
# The clock pins and the clock window above set the tree's arrivals, so the repair is
# kept off the tree: every clock net, and every net and buffer from a register, SRAM
# or lane clock pin back to the clock port, is made dont_touch for the repair and
# released after it. The flow's repair after the top's tree, with the trunk already
# dont_touch, still cloned clktrunk_head1 (clone_1_clktrunk_head1 in top-r4c).
proc clock_network {block} {
  set nets {}
  set insts {}
  set front {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend front $net
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend front $net
    }
  }
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
          lappend inputs $input
        }
      }
      if {[llength $inputs] != 1 || [[$inst getMaster] isBlock]} continue
      dict set insts [$inst getName] $inst
      set parent [[lindex $inputs 0] getNet]
      if {$parent ne "NULL"} {
        lappend front $parent
      }
    }
  }
  return [list [dict values $nets] [dict values $insts]]
}
lassign [clock_network $block] clock_nets clock_insts
set held {}
foreach object [concat $clock_nets $clock_insts] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
utl::info FLW 786 "[llength $clock_nets] clock nets and [llength $clock_insts] clock buffers held for the repair"

# slew, capacitance, setup and hold repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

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
# The lane's markers sit at SRAM pins, where the router kept the same access point on
# every pass. Their wires are destroyed and their global routes made again, so that
# the detailed router starts from new guides.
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
# The flow's resistance-aware layer assignment holds for the new routes too. Without
# it, the buffered result buses of the top went through the lane channels on M2 and
# M3, with 13 kohm and 82 fF on a 148 um net and 1.4 ns of slew.
set layer_assignment {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set layer_assignment -resistance_aware
}

# global routing of the changed nets, or of every net
# On the top, the changed nets' incremental routes found the M6 bands over the lanes
# full and went round through the bus strip on M7, 400 um for a 148 um hop, so that
# 171 pins stayed over the slew limit. ECO_ROUTE=global routes every net again, as the
# flow does, on a database with no signal wires left.
# The new global route takes the layer adjustments of the level's FASTROUTE_TCL, which
# can be newer than the routed database.
if {$::env(ECO_ROUTE) eq "global"} {
  destroy_signal_wires $block
  source $::env(FASTROUTE_TCL)
  set congestion {}
  if {[info exists ::env(ECO_ALLOW_CONGESTION)] && $::env(ECO_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) {*}$layer_assignment {*}$congestion

  # slew at the macro pins on the new global routes
  # The global router can lay a long branch on M2, which has several times the
  # resistance that the placement estimate assumes. In top-eco5-2 three entry bits ran
  # 155 um on M2 from a repeater beside one lane to the next lane's pin and read 367 to
  # 417 ps there at sign-off, against 320 ps, after the repair had met the limit with
  # its margin. The pins of hard macros are therefore read again on the global routes,
  # and each net with loads over ECO_ROUTE_SLEW_PS gets a buffer halfway from its
  # driver to them. The insertion runs on the placement estimate, since insert_buffer
  # stopped with EST-0104 on the global router's, and the new nets are routed
  # incrementally before the next reading.
  if {[info exists ::env(ECO_ROUTE_SLEW_PS)] && $::env(ECO_ROUTE_SLEW_PS) ne ""} {
    set macro_pins {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        lappend macro_pins $pin
      }
    }
    set micron [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $::env(ECO_ROUTE_SLEW_ROUNDS)} {incr round} {
      estimate_parasitics -global_routing
      set loads {}
      foreach pin $macro_pins {
        set slew [get_property $pin slew_max]
        if {$slew <= $::env(ECO_ROUTE_SLEW_PS)} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        dict lappend loads [get_full_name $net] $pin
        utl::info FLW 865 "round $round: [get_full_name $pin] at [format %.1f $slew] ps on the global routes"
      }
      utl::info FLW 866 "round $round: [dict size $loads] nets with macro pins over $::env(ECO_ROUTE_SLEW_PS) ps"
      if {![dict size $loads]} break
      estimate_parasitics -placement
      global_route -start_incremental
      dict for {name pins} $loads {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $driver] != 1} {
          utl::warn FLW 867 "$name has no single cell driver, left alone"
          continue
        }
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set load_x 0
        set load_y 0
        foreach pin $pins {
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          set load_x [expr {$load_x + $x / double([llength $pins])}]
          set load_y [expr {$load_y + $y / double([llength $pins])}]
        }
        set x [expr {($driver_x + $load_x) / 2.0 / $micron}]
        set y [expr {($driver_y + $load_y) / 2.0 / $micron}]
        insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER_CELL) -load_pins $pins -location [list $x $y] \
          -buffer_name routeslew -net_name routeslew_net
        utl::info FLW 868 "$name: buffer at ([format %.1f $x], [format %.1f $y]) um for [llength $pins] pins"
      }
      detailed_placement
      global_route -end_incremental {*}$layer_assignment {*}$congestion
    }
  }

  # repair again on the new global routes
  # The clock nets that the ECO changed were timed on the placement estimate, and on the
  # top one of them, with three delay buffers behind it, was routed later than estimated:
  # a bank scan path missed hold by 30 ps at sign-off while the repair had met it with
  # its margin. The global routes give both the clock and the data nets their layers,
  # and the routed top has agreed with them within a few ps of setup (-25.6 ps on the
  # global routes of top-band-eco-2, -29.6 ps at its sign-off). With the clock network
  # held, setup and hold are repaired on them with the routes kept up to date. The
  # clock arrivals are not changed again at that point: insert_buffer on the global
  # router's estimate stopped with EST-0104 (inconsistent parasitics state), and so
  # would the clock pins' moves before the repair's own buffers. The hold margin there
  # is ECO_GLOBAL_ROUTE_HOLD_MARGIN, since the routed scan input path of that run came
  # out 18 ps faster than its global route. repair_design is not run there, because on
  # that estimate it took two minutes for each thousand nets of the top.
  if {[info exists ::env(ECO_GLOBAL_ROUTE_HOLD)] && $::env(ECO_GLOBAL_ROUTE_HOLD)} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -violators
    global_route -start_incremental
    lassign [clock_network $block] clock_nets clock_insts
    set held {}
    foreach object [concat $clock_nets $clock_insts] {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
    set margin $::env(HOLD_SLACK_MARGIN)
    if {[info exists ::env(ECO_GLOBAL_ROUTE_HOLD_MARGIN)] && $::env(ECO_GLOBAL_ROUTE_HOLD_MARGIN) ne ""} {
      set margin $::env(ECO_GLOBAL_ROUTE_HOLD_MARGIN)
    }
    repair_timing -hold -hold_margin $margin -verbose
    foreach object $held {
      $object setDoNotTouch 0
    }
    detailed_placement
    global_route -end_incremental {*}$layer_assignment {*}$congestion
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -violators
  }
} else {
  global_route -end_incremental -allow_congestion {*}$layer_assignment
}

# detailed routing
# The incremental route of the lane stopped in its second pass with DRT-1231 (a pin
# without access point) on a cell whose nets, neighbours and access points the ECO had
# not changed, and its first pass had rerouted the whole lane anyway. ECO_ROUTE=guides
# therefore routes every signal net from its guides, as the base run did, and
# ECO_ROUTE=incremental keeps the untouched wires and falls back to that on DRT-1231.
# ECO_ROUTE=global routes from the new global routes.
# The caught error holds only the code, so tee keeps the router's output for the pins.
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
set from_guides [expr {$::env(ECO_ROUTE) ne "incremental"}]
if {$::env(ECO_ROUTE) eq "guides"} {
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
  utl::warn FLW 776 "no access point on [join $pins], routed again from the guides"
  destroy_signal_wires $block
  set from_guides 1
}
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
utl::info FLW 779 "$markers markers after detailed routing, attempt $attempt"

check_antennas
# global_connect passes over dont_touch cells, such as the top's clock trunk, so their
# marks are lifted while it ties the cells that the ECO added or that a database from
# before the trunk's own tie still holds untied.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
