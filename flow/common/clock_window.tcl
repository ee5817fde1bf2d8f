# Early clock sinks delayed into the window of the other levels
# Sourced by the ECO with the routed database loaded, its parasitics read and
# ECO_CLOCK_EARLIEST_PS set. The skew limit across levels holds every register and SRAM
# clock pin of both levels within 100 ps. The top's tree clocked some bank-column nets
# at 459 ps at SS, while its result stages in the channels and the lanes' registers
# reach about 580 ps (top-r4c), so nets whose mean arrival at the worst loaded corner
# lies before ECO_CLOCK_EARLIEST_PS get buffers of ECO_CLOCK_DELAY_CELL in front of
# their driver, one more in each round, until their mean reaches it. The late side is
# left alone: the late nets sit behind long-wire repeaters whose removal would raise
# their slew. Returns the nets whose wires were destroyed.

proc clock_window_nets {block clock earliest} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match clknet_* [$net getName]]} continue
    dict lappend sinks [$net getName] [get_property $pin arrival_max_rise]
  }
  set early {}
  dict for {name times} $sinks {
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    if {$mean < $earliest} {
      lappend early [list $name $mean [llength $times]]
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

proc clock_window_repair {block clock earliest cell rounds} {
  set changed {}
  set count 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set early [clock_window_nets $block $clock $earliest]
    utl::info FLW 790 "round $round: [llength $early] nets of $clock with a mean arrival before $earliest ps"
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry name mean sinks
      set net [$block findNet $name]
      set driver [clock_window_driver $net]
      if {$driver eq "" || [$driver isDoNotTouch]} {
        utl::warn FLW 791 "$name at [format %.1f $mean] ps has no driver that may change"
        continue
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        utl::warn FLW 792 "$name at [format %.1f $mean] ps: driver [$driver getName] has no A pin"
        continue
      }
      set parent [$input getNet]
      incr count
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] \
        -buffer_name clkdelay_$count -net_name clkdelay_$count
      dict set changed [$parent getName] 1
      utl::info FLW 793 "$name ([format %.1f $mean] ps, $sinks sinks): delay buffer in front of [$driver getName]"
    }
    # Each parent net lost its wire, and the new nets have none, so extraction leaves
    # them to the placement estimate.
    foreach name [dict keys $changed] {
      set parent [$block findNet $name]
      if {$parent ne "NULL" && [$parent getWire] ne "NULL"} {
        odb::dbWire_destroy [$parent getWire]
      }
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::clock_window_spef
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::clock_window_spef
    }
  }
  set left [clock_window_nets $block $clock $earliest]
  foreach entry $left {
    lassign $entry name mean sinks
    utl::warn FLW 794 "$name still at [format %.1f $mean] ps after $rounds rounds"
  }
  utl::info FLW 795 "$count delay buffers in front of early clock nets, [llength $left] nets left before $earliest ps"
}
