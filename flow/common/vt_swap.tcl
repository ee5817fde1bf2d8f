source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics of the routed database
# The kit's LVT, RVT and SLVT cells of one size share their outline, pins and
# obstructions and differ only in the threshold implant, so a swap between them
# leaves every route and every extracted net as it is.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set target $::env(ECO_VT_SETUP_PS)
set hold_floor $::env(ECO_VT_HOLD_PS)
set limit $::env(ECO_VT_SWAPS)

proc slvt_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set cell ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$cell] eq ""} {
    return ""
  }
  return $cell
}

proc db_inst {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [sta::sta_to_db_inst [$pin instance]]
}

proc timing_state {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# candidates of a path
# Data path cells, its two registers, and the delay buffers that the clock window
# and the skew step put on the launch register's clock.
proc path_candidates {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set inst [db_inst [get_property $point pin]]
    if {$inst ne "" && $inst ni $insts} {
      lappend insts $inst
    }
  }
  set first [get_property [lindex [get_property $path_end points] 0] pin]
  if {![$first is_top_level_port]} {
    set pin [get_pins -of_objects [$first instance] -filter "lib_pin_name == CLK"]
    while {$pin ne ""} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {$driver eq "" || [$driver is_top_level_port]} break
      set inst [db_inst $driver]
      if {[string match clkdelay* [$inst getName]] && $inst ni $insts} {
        lappend insts $inst
      }
      set pin [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
      if {[llength $pin] != 1} break
    }
  }
  set candidates {}
  foreach inst $insts {
    set cell [slvt_cell $inst]
    if {$cell ne ""} {
      lappend candidates [list $inst $cell]
    }
  }
  return $candidates
}

lassign [timing_state] setup hold slews caps
utl::info FLW 840 "before the swaps: setup [format %.1f [expr {$setup * 1e12}]] ps,\
  hold [format %.1f [expr {$hold * 1e12}]] ps, $slews slew and $caps capacitance violations"
set hold_limit [expr {min($hold, $hold_floor * 1e-12)}]
set swaps {}

# drivers of pins over the slew limit
# A faster threshold sharpens the driver's edge by a few ps without a new route. In
# top-eco7-1 one branch of the entry bus reached u_lane0/entry_data[210] at 326.1 ps
# against 320 ps, and the driver's SLVT twin had given 7 to 9 ps on such nets. A swap
# stays only where it lowers the count of slew violations and keeps hold above the floor.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $pin] != 1 || [$pin is_top_level_port]} {
    utl::warn FLW 845 "$name: no single cell drives it, left alone"
    continue
  }
  set inst [db_inst $pin]
  set cell [slvt_cell $inst]
  if {$cell eq ""} {
    utl::warn FLW 846 "$name: its driver [$inst getName] has no faster threshold"
    continue
  }
  set old [[$inst getMaster] getName]
  replace_cell [$inst getName] $cell
  lassign [timing_state] trial_setup trial_hold trial_slews trial_caps
  if {$trial_slews >= $slews || $trial_hold < $hold_limit || $trial_caps > $caps} {
    replace_cell [$inst getName] $old
    utl::warn FLW 847 "$name: [$inst getName] to $cell leaves $trial_slews slew violations,\
      hold [format %.1f [expr {$trial_hold * 1e12}]] ps, undone"
    continue
  }
  lassign [list $trial_setup $trial_hold $trial_slews $trial_caps] setup hold slews caps
  lappend swaps [list [$inst getName] $old $cell]
  utl::info FLW 848 "$name: [$inst getName] $old to $cell, $slews slew violations left,\
    setup [format %.1f [expr {$setup * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps"
}

# one swap at a time on the worst path
# Each candidate is timed on the whole design at every corner and undone. Of those that
# keep hold above the floor and add no electrical violation, the one that reaches the
# setup target with the most hold is kept, or else the one that gains most setup, since
# an earlier launch clock also takes hold from the register's other paths.
while {[llength $swaps] < $limit && $setup < $target * 1e-12} {
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set endpoint [get_full_name [$path_end pin]]
  set best ""
  foreach candidate [path_candidates $path_end] {
    lassign $candidate inst cell
    set old [[$inst getMaster] getName]
    set name [$inst getName]
    replace_cell $name $cell
    lassign [timing_state] trial_setup trial_hold trial_slews trial_caps
    replace_cell $name $old
    utl::info FLW 844 "candidate $name to $cell: setup [format %.1f [expr {$trial_setup * 1e12}]] ps,\
      hold [format %.1f [expr {$trial_hold * 1e12}]] ps, $trial_slews slew and $trial_caps capacitance violations"
    if {$trial_hold < $hold_limit || $trial_slews > $slews || $trial_caps > $caps} continue
    if {$trial_setup < $setup + 0.1e-12} continue
    set reached [expr {$trial_setup >= $target * 1e-12}]
    if {$best eq "" || ($reached && !$best_reached) \
      || ($reached && $trial_hold > $best_hold) \
      || (!$reached && !$best_reached && $trial_setup > $best_setup)} {
      set best [list $name $old $cell]
      set best_setup $trial_setup
      set best_hold $trial_hold
      set best_reached $reached
    }
  }
  if {$best eq ""} {
    utl::warn FLW 841 "no swap on the path to $endpoint gains setup"
    break
  }
  lassign $best name old cell
  replace_cell $name $cell
  lassign [timing_state] setup hold slews caps
  lappend swaps $best
  utl::info FLW 842 "$name $old to $cell: setup [format %.1f [expr {$setup * 1e12}]] ps,\
    hold [format %.1f [expr {$hold * 1e12}]] ps"
}

# The swaps are written out and made on a fresh copy of the routed database
# (flow/common/vt_apply.tcl), because extraction orders every wire of this one into
# new paths. In top-eco8-1 three of them ended in 3 nm stubs that turned back on
# themselves, which the GDS streamed from their DEF lost, so sign-off's lvs failed.
set stream [open $::env(REPORTS_DIR)/5_3_vt_swap.rpt w]
foreach swap $swaps {
  puts $stream [join $swap "\t"]
}
close $stream
utl::info FLW 843 "[llength $swaps] cells swapped to SLVT, setup [format %.1f [expr {$setup * 1e12}]] ps,\
  hold [format %.1f [expr {$hold * 1e12}]] ps"

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
