set checks [file dirname [info script]]
source $checks/targets_common.tcl

set title "clock targets"
set report build/checks/timing/clock_targets.txt
set problem [catch {
  set scope [setting CLOCK_SCOPE]
  set corner [setting CHECK_CORNER]
  set mode [setting CHECK_MODE]
  set title "clock targets $scope $mode $corner"
  set report [setting CHECK_REPORT]

  # design and parasitics
  if {$scope eq "flat"} {
    source $checks/flat_setup.tcl
  } elseif {$scope eq "lane"} {
    read_corner_liberty $corner [setting CHECK_LIBERTY]
    read_db [readable [setting CLOCK_LANE_ODB]]
    set lanes {}
    set parasitics [setting CLOCK_LANE_SPEF]
    if {$parasitics eq "placement"} {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
      inform "parasitics" "estimate" "placement, platform wire RC"
    } else {
      read_spef [readable $parasitics]
    }
    set ::clock_tree_built 1
    read_sdc [readable [setting CHECK_SDC]]
    set_propagated_clock [all_clocks]

    # The SDC sets port loads after the parasitics, so these are read again.
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } else {
      read_spef $parasitics
    }
  } else {
    error "CLOCK_SCOPE is $scope, not lane or flat"
  }
  if {![llength [all_clocks]]} {
    error "the SDC defines no clock"
  }
  # arrivals and clock networks need an updated graph
  worst_slack -max

  # late arrivals at every register and SRAM clock pin
  # Each pin belongs to the level whose instance holds it: a lane instance in the
  # flat scope, otherwise the level that was read.
  set own_level [expr {$scope eq "flat" ? "ntd_top" : "ntd_lane"}]
  set unclocked {}
  array set arrival {}
  array set level_of {}
  array set clock_of {}
  array set is_sram {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set late [get_property $pin arrival_max_rise]
    if {[llength $clocks] != 1 || ![string is double -strict $late]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set first [lindex [split $name /] 0]
    set level_of($name) [expr {$first in $lanes ? $first : $own_level}]
    set clock_of($name) [lindex $clocks 0]
    set arrival($name) $late
    set is_sram($name) [string match fakeram7_* [get_property $cell ref_name]]
  }
  if {![array size arrival]} {
    error "no register has a propagated clock"
  }
  judge "clock pins without one clock arrival" [llength $unclocked] "0 [lrange $unclocked 0 2]" \
    [expr {![llength $unclocked]}]

  proc sinks {level clock kind} {
    set found {}
    foreach name [array names ::arrival] {
      if {$::clock_of($name) ne $clock} continue
      if {$level ne "*" && $::level_of($name) ne $level} continue
      if {$kind eq "register" && $::is_sram($name)} continue
      if {$kind eq "sram" && !$::is_sram($name)} continue
      lappend found $name
    }
    return $found
  }

  proc arrivals {names} {
    return [lmap name $names {set ::arrival($name)}]
  }

  proc spread {names} {
    set times [arrivals $names]
    return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  }

  proc summary {names} {
    set times [arrivals $names]
    return [format "min %.1f max %.1f mean %.1f" [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [mean $times]]
  }

  set slow [expr {$corner eq "slow"}]
  proc insertion {item value limit} {
    if {$::slow} {
      judge $item [ps $value] "<= $limit ps" [expr {$value <= $limit}]
    } else {
      inform $item [ps $value] "limit at slow only"
    }
  }

  # arrivals by level and clock
  set levels [concat $own_level $lanes]
  set clock_names [lsort -unique [lmap name [array names arrival] {set clock_of($name)}]]
  foreach clock $clock_names {
    foreach level $levels {
      set registers [sinks $level $clock register]
      if {[llength $registers]} {
        inform "$level $clock registers" [llength $registers] [summary $registers]
      }
      set memories [sinks $level $clock sram]
      if {[llength $memories]} {
        inform "$level $clock SRAM clock pins" [llength $memories] [summary $memories]
      }
    }
  }

  # insertion delay and skew of the core clock
  set core clk
  if {$core ni $clock_names} {
    error "no register on $core"
  }
  set source [get_property [sta::get_port_pin [get_ports $core]] arrival_max_rise]
  if {$scope eq "lane"} {
    set registers [sinks ntd_lane $core register]
    insertion "ntd_lane $core insertion" [expr {[tcl::mathfunc::max {*}[arrivals $registers]] - $source}] \
      [setting CLOCK_LANE_INSERTION_PS]
    judge "ntd_lane $core skew" [ps [spread $registers]] "<= [setting CLOCK_LANE_SKEW_PS] ps" \
      [expr {[spread $registers] <= [setting CLOCK_LANE_SKEW_PS]}]
  } else {
    set everything [sinks * $core *]
    set registers [sinks * $core register]
    insertion "$core insertion, both levels" [expr {[tcl::mathfunc::max {*}[arrivals $registers]] - $source}] \
      [setting CLOCK_INSERTION_PS]
    judge "$core skew across levels, SRAMs included" [ps [spread $everything]] \
      "<= [setting CLOCK_LEVELS_SKEW_PS] ps" [expr {[spread $everything] <= [setting CLOCK_LEVELS_SKEW_PS]}]

    # A lane's clock pin is taken at the loads of its clock net inside the lane,
    # so the wire from the pin to them counts toward the top.
    foreach lane $lanes {
      set entries {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$core]] {
        if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
          lappend entries [get_property $pin arrival_max_rise]
        }
      }
      if {![llength $entries]} {
        error "no load on the clock net $lane/$core"
      }
      set entry [tcl::mathfunc::max {*}$entries]
      set registers [sinks $lane $core register]
      insertion "$lane $core pin from the port" [expr {$entry - $source}] [setting CLOCK_TOP_TO_LANE_PS]
      insertion "$lane $core insertion from its pin" \
        [expr {[tcl::mathfunc::max {*}[arrivals $registers]] - $entry}] [setting CLOCK_LANE_INSERTION_PS]
      judge "$lane $core skew" [ps [spread $registers]] "<= [setting CLOCK_LANE_SKEW_PS] ps" \
        [expr {[spread $registers] <= [setting CLOCK_LANE_SKEW_PS]}]
    }
  }

  # registers on port paths against their level's mean
  # Ports held by case analysis stop the trace. In the shift mode scan_en is
  # free and reaches every register, so all of them count there.
  set port_sinks {}
  set starts [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat -trace_arcs enabled]
  set ends [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat -trace_arcs enabled]
  foreach lane $lanes {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $lane/*] {
      if {[get_full_name $pin] eq "$lane/$core"} continue
      switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
      }
    }
    lappend starts {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled]
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs enabled]
  }
  foreach cell [concat $starts $ends] {
    set name [get_full_name $cell]
    if {[info exists arrival($name)] && !$is_sram($name)} {
      dict set port_sinks $name 1
    }
  }
  set offset_limit [setting CLOCK_PORT_OFFSET_PS]
  foreach clock $clock_names {
    foreach level $levels {
      set registers [sinks $level $clock register]
      if {![llength $registers]} continue
      set level_mean [mean [arrivals $registers]]
      set worst 0.0
      set count 0
      foreach name $registers {
        if {![dict exists $port_sinks $name]} continue
        incr count
        set worst [expr {max($worst, abs($arrival($name) - $level_mean))}]
      }
      if {$count} {
        judge "$level $clock port registers ($count) from mean" [ps $worst] "<= $offset_limit ps" \
          [expr {$worst <= $offset_limit}]
      }
    }
  }

  # clock-path slew
  # Every pin in a clock network counts: buffers, gates and clock pins.
  set slew_file [file rootname $report]_constraints.sdc
  write_sdc $slew_file
  set stream [open $slew_file]
  set limits {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_max_transition\s.*-clock_path\s.*?([0-9.]+)\s+\[} $line -> value]} {
      lappend limits $value
    }
  }
  close $stream
  set worst_slew 0.0
  set worst_pin ""
  foreach inst [sta::network_leaf_instances] {
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {![sta::is_clock $pin]} continue
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
    $iterator finish
  }
  if {$worst_pin eq ""} {
    error "no clock pin has a slew"
  }
  if {[llength $limits]} {
    set slew_limit [tcl::mathfunc::min {*}$limits]
    judge "worst clock-path slew" [ps $worst_slew] "<= $slew_limit ps at $worst_pin" \
      [expr {$worst_slew <= $slew_limit}]
  } else {
    inform "worst clock-path slew" [ps $worst_slew] "not limited by the SDC, at $worst_pin"
  }
} message]

finish $title $report [expr {$problem ? $message : ""}]
