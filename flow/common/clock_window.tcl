# Early clock sinks delayed into the window of the other levels
# Sourced by the ECO with the routed database loaded, its parasitics read and
# ECO_CLOCK_EARLIEST_PS set. The skew limit across levels holds every register and SRAM
# clock pin of both levels within 100 ps. The top's tree clocked some bank-column nets
# at 459 ps at SS, while its result stages in the channels and the lanes' registers
# reach about 580 ps (top-r4c), so nets whose mean arrival at the worst loaded corner
# lies before ECO_CLOCK_EARLIEST_PS get buffers of ECO_CLOCK_DELAY_CELL, one more in
# each round, until their mean reaches it. The late side is left alone: the late nets
# sit behind long-wire repeaters whose removal would raise their slew.
# Every net that drives such a pin counts, not only the tree builder's leaf nets: in
# top-band-eco-2 the clone of clktrunk_head1 clocked 33 result-stage registers at
# 430 ps, and a long-wire repeater's net one bank register at 427 ps.

# clock pins of one clock by the net that drives them, with their latest arrival; the
# pins of the hardened blocks named in skip belong to the window of their own level
proc clock_window_sinks {clock skip} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell ref_name] in $skip} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend sinks [$net getName] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

proc clock_window_mean {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $entries]}]
}

proc clock_window_nets {clock earliest skip} {
  set early {}
  dict for {name entries} [clock_window_sinks $clock $skip] {
    set mean [clock_window_mean $entries]
    if {$mean < $earliest} {
      lappend early [list $name $mean [llength $entries]]
    }
  }
  return $early
}

proc clock_window_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A load that drives nothing is a dummy load of the tree builder.
proc clock_window_feeds_on {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        return 1
      }
    }
  }
  return 0
}

# One delay buffer for the clock pins of a net, between its driver and those pins, so
# that only this net, which is local to its registers, goes to the placement estimate.
# A net that also feeds further clock buffers is a long repeater net, whose estimate
# would move every clock behind it (on top-band-eco-2, 48 ps earlier than extracted at
# u_lane3's result stage), so its pins are moved instead to the nearest net whose
# mean arrival lies at or after earliest and which feeds only clock pins, and the
# repeater net keeps its extracted wire. Returns the nets whose wires the change made
# stale.
proc clock_window_delay {block name pins cell sinks earliest} {
  set net [$block findNet $name]
  set own {}
  foreach pin $pins {
    dict set own [sta::sta_to_db_pin $pin] 1
  }
  if {![clock_window_mixed $net $own]} {
    # One BUFx6f_ASAP7_75t_R for 33 pins of g_result[2]'s stage gave 65.2 ps of slew at
    # TT in top-eco2-6, so a net of more than 16 pins takes ECO_CLOCK_STRONG_CELL.
    if {[llength $pins] > 16 && [info exists ::env(ECO_CLOCK_STRONG_CELL)] && $::env(ECO_CLOCK_STRONG_CELL) ne ""} {
      set cell $::env(ECO_CLOCK_STRONG_CELL)
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clkdelay -net_name clkdelay_net
    utl::info FLW 793 "$name: delay buffer on its [llength $pins] clock pins"
    return [list $name]
  }
  if {$earliest eq ""} {
    utl::warn FLW 789 "$name also feeds clock buffers and is left alone"
    return {}
  }
  set changed {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    set best ""
    set best_distance 1e30
    dict for {other entries} $sinks {
      if {$other eq $name || [clock_window_mean $entries] < $earliest} continue
      set candidate [$block findNet $other]
      set loads {}
      foreach entry $entries {
        dict set loads [sta::sta_to_db_pin [lindex $entry 0]] 1
      }
      if {[clock_window_mixed $candidate $loads]} continue
      set driver [clock_window_driver $candidate]
      if {$driver eq ""} continue
      set at [$driver getLocation]
      set distance [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 788 "[get_full_name $pin] on $name: no net of clock pins at or after $earliest ps"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend changed [$best getName]
    utl::info FLW 787 "[get_full_name $pin] moved from $name to [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um from its driver"
  }
  return $changed
}

# whether a net feeds a clock buffer besides the pins in own
proc clock_window_mixed {net own} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[dict exists $own $iterm]} continue
    if {[clock_window_feeds_on [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Each changed net lost its wire, and the new nets have none, so extraction leaves
# them to the placement estimate.
proc clock_window_refresh {block changed} {
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::clock_window_spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::clock_window_spef
  }
}

# A net whose registers launch paths with less than launch ps of setup slack is left
# alone: in the first trial of the second ECO the window delayed the fill registers
# behind clkbuf_leaf_24_clktrunk_head0 by 28 ps, and their bus to u_lane3 then read
# -36.8 ps on the new global routes.
proc clock_window_repair {block clock earliest cell rounds skip launch} {
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early [clock_window_nets $clock $earliest $skip]
    utl::info FLW 790 "round $round: [llength $early] nets of $clock with a mean arrival before $earliest ps"
    if {![llength $early]} break
    set sinks [clock_window_sinks $clock $skip]
    # Timing is read for every net before the first change, since a query after a pin
    # has moved leaves insert_buffer with EST-0104 (inconsistent parasitics state), and
    # the buffers go in before the pins of repeater nets move.
    set pure {}
    set mixed {}
    foreach entry $early {
      lassign $entry name mean number
      set pins [lmap sink [dict get $sinks $name] {lindex $sink 0}]
      set from [clock_skew_launch_slack $pins]
      if {$from < $launch} {
        utl::warn FLW 792 "$name at [format %.1f $mean] ps, $number sinks: paths from its registers have [format %.1f $from] ps"
        continue
      }
      utl::info FLW 791 "$name at [format %.1f $mean] ps, $number sinks"
      set own {}
      foreach pin $pins {
        dict set own [sta::sta_to_db_pin $pin] 1
      }
      if {[clock_window_mixed [$block findNet $name] $own]} {
        lappend mixed $name $pins
      } else {
        lappend pure $name $pins
      }
    }
    set changed {}
    foreach {name pins} [concat $pure $mixed] {
      lappend changed {*}[clock_window_delay $block $name $pins $cell $sinks $earliest]
      incr count
    }
    clock_window_refresh $block [lsort -unique $changed]
  }
  set left [clock_window_nets $clock $earliest $skip]
  foreach entry $left {
    lassign $entry name mean number
    utl::warn FLW 794 "$name still at [format %.1f $mean] ps after $rounds rounds"
  }
  utl::info FLW 795 "$count delay buffers on early clock nets, [llength $left] nets left before $earliest ps"
}

# Capture clocks of failing setup paths delayed
# Sourced with ECO_SKEW_ROUNDS set. A register-to-register path whose capture clock
# is early against its launch clock (in top-band-eco-2, u_lane3's result stage at
# 531 ps and the merge unit's texel registers at 421 ps, early and late derated, for
# -29.6 ps) gets one delay buffer more on its capture clock net in each round, while
# every path launched from that net's registers keeps ECO_SKEW_LAUNCH_PS of slack and
# the net's latest pin stays ECO_SKEW_STEP_PS before the level's latest clock pin, so
# that the window across levels does not grow, and before the level's mean arrival
# and ECO_SKEW_PORT_PS, since the merge unit's texel registers are port registers,
# which sign-off holds within 5% of the period of that mean.

proc clock_skew_launch_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# before runs ahead of each round's changes, and after with the changed nets behind
# them; by default the changed nets are extracted again as in the window above.
proc clock_skew_repair {block clock target launch step offset cell rounds skip {before ""} {after ""}} {
  if {$after eq ""} {
    set after [list clock_window_refresh $block]
  }
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set sinks [clock_window_sinks $clock $skip]
    set latest 0.0
    set sum 0.0
    set number 0
    set capture {}
    dict for {name entries} $sinks {
      foreach entry $entries {
        set latest [expr {max($latest, [lindex $entry 1])}]
        set sum [expr {$sum + [lindex $entry 1]}]
        incr number
        dict set capture [get_full_name [get_cells -of_objects [lindex $entry 0]]] $name
      }
    }
    set limit [expr {min($latest, $sum / $number + $offset)}]
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target] {
      set register [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$register eq "" || ![dict exists $capture [get_full_name $register]]} continue
      set name [dict get $capture [get_full_name $register]]
      set slack [get_property $path slack]
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    utl::info FLW 760 "round $round: [dict size $worst] capture nets of $clock with setup slack under $target ps"
    if {![dict size $worst]} break
    if {$before ne ""} {
      uplevel #0 $before
    }
    set changed {}
    dict for {name slack} $worst {
      set entries [dict get $sinks $name]
      set pins [lmap entry $entries {lindex $entry 0}]
      set last [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      set from [clock_skew_launch_slack $pins]
      if {$last + $step > $limit} {
        utl::info FLW 761 "$name ([format %.1f $slack] ps): its latest pin at [format %.1f $last] ps is within $step ps of [format %.1f $limit] ps"
        continue
      }
      if {$from < $launch} {
        utl::info FLW 762 "$name ([format %.1f $slack] ps): paths from its registers have [format %.1f $from] ps"
        continue
      }
      utl::info FLW 763 "$name: setup [format %.1f $slack] ps, launch [format %.1f $from] ps, latest pin [format %.1f $last] ps"
      lappend changed {*}[clock_window_delay $block $name $pins $cell $sinks ""]
      incr count
    }
    {*}$after [lsort -unique $changed]
    report_worst_slack -max
    if {![llength $changed]} break
  }
  utl::info FLW 764 "$count delay buffers on capture clock nets of failing setup paths"
}

# Launch clocks of failing setup paths taken from an earlier net nearby
# Sourced with ECO_PULL_GAIN_PS set. The launch register of a path under the target
# slack moves its clock pin to the nearest net of clock pins whose driver lies within
# ECO_PULL_DISTANCE_UM of the register and whose mean arrival is at least
# ECO_PULL_GAIN_PS earlier, but not before the window's earliest, while the paths into
# the register keep that gain and ECO_SKEW_LAUNCH_PS of slack. In top-band-eco-2
# u_lane3's result stage had its registers on four repeater nets in the channel, at
# 464 to 531 ps at SS, and the failing paths started from the latest of them.

proc clock_pull_inputs {cell clock_pin} {
  set worst 1e30
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $clock_pin]} continue
    set slack [get_property $input slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_pull_repair {block clock target gain distance margin earliest skip {before ""} {after ""}} {
  if {$after eq ""} {
    set after [list clock_window_refresh $block]
  }
  set micron [$block getDbUnitsPerMicron]
  set sinks [clock_window_sinks $clock $skip]
  set net_of {}
  set pin_of {}
  dict for {name entries} $sinks {
    foreach entry $entries {
      set cell [get_full_name [get_cells -of_objects [lindex $entry 0]]]
      dict set net_of $cell $name
      dict set pin_of $cell $entry
    }
  }
  set launches {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target] {
    set register [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$register eq "" || ![dict exists $net_of [get_full_name $register]]} continue
    dict set launches [get_full_name $register] $register
  }
  utl::info FLW 750 "[dict size $launches] launch registers of $clock on setup paths under $target ps"
  if {![dict size $launches]} return
  if {$before ne ""} {
    uplevel #0 $before
  }
  set changed {}
  set moved 0
  dict for {name register} $launches {
    lassign [dict get $pin_of $name] pin arrival
    set own [dict get $net_of $name]
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    set best ""
    set best_distance [expr {$distance * $micron}]
    set best_mean 0.0
    dict for {other entries} $sinks {
      if {$other eq $own} continue
      set mean [clock_window_mean $entries]
      if {$mean > $arrival - $gain || $mean < $earliest} continue
      set candidate [$block findNet $other]
      set loads {}
      foreach entry $entries {
        dict set loads [sta::sta_to_db_pin [lindex $entry 0]] 1
      }
      if {[clock_window_mixed $candidate $loads]} continue
      set driver [clock_window_driver $candidate]
      if {$driver eq ""} continue
      set at [$driver getLocation]
      set span [expr {abs([lindex $at 0] - [lindex $location 0]) + abs([lindex $at 1] - [lindex $location 1])}]
      if {$span < $best_distance} {
        set best $candidate
        set best_distance $span
        set best_mean $mean
      }
    }
    if {$best eq ""} {
      utl::info FLW 751 "$name at [format %.1f $arrival] ps: no net of clock pins $gain ps earlier within $distance um"
      continue
    }
    set inputs [clock_pull_inputs $register $pin]
    set earlier [expr {$arrival - $best_mean}]
    if {$inputs < $earlier + $margin} {
      utl::info FLW 752 "$name: paths into it have [format %.1f $inputs] ps, [format %.1f $earlier] ps earlier on [$best getName] would need [format %.1f [expr {$earlier + $margin}]] ps"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend changed [$best getName]
    if {![clock_window_mixed [$block findNet $own] {}]} {
      lappend changed $own
    }
    incr moved
    utl::info FLW 753 "$name moved from $own at [format %.1f $arrival] ps to [$best getName] at [format %.1f $best_mean] ps, [expr {$best_distance / $micron}] um from its driver"
  }
  {*}$after [lsort -unique $changed]
  report_worst_slack -max
  utl::info FLW 754 "$moved launch registers moved to earlier clock nets"
}
