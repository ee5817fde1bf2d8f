# later capture clocks by threshold, on the routed top after its threshold swaps
# The top's last setup misses end on a register whose clock arrives well before the
# launch register's: in release-5, u_hash/out_valid under the west head (clock at
# 484 ps at SS) into g_dispatch[3].u_dispatch/job_data[59] (415 ps), with every cell
# of the data path already SLVT. The clock buffers between such a register and its
# column's head are SLVT, and their LVT and RVT twins share the outline, pins and
# obstructions, so a slower twin makes that capture clock later without a new route.
# One buffer at a time on the capture clock of the worst path is tried at every
# corner and undone; a swap is kept only where it gains setup, keeps hold above the
# floor, adds no slew or capacitance violation, raises no register clock pin over
# ECO_CLOCK_SLEW_PS (at the worst loaded corner) or, where a pin was over it before the
# stage, over its slew then, and raises no register's clock past the latest one before
# the stage, so that the clock targets that hold on the input hold after it. The swaps are
# written as the threshold swaps' are and made on a fresh copy of the routed database
# by flow/common/vt_apply.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_clock_vt.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set target [expr {$::env(ECO_VT_SETUP_PS) * 1e-12}]
set hold_floor [expr {$::env(ECO_VT_HOLD_PS) * 1e-12}]
set limit $::env(ECO_VT_SWAPS)
set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]

# clock pins of the top's registers and bank SRAMs; the lanes keep their own tree
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] getName] ne "ntd_lane"} {
    lappend clock_pins $pin
  }
}
if {![llength $clock_pins]} {
  utl::error FLW 890 "no register clock pin in the top"
}

# latest arrival and worst slew over those pins, in seconds
# get_property gives both in the libraries' time unit (ps), worst_slack_cmd in seconds.
proc clock_state {} {
  set latest 0.0
  set slew 0.0
  foreach pin $::clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && [sta::time_ui_sta $arrival] > $latest} {
      set latest [sta::time_ui_sta $arrival]
    }
    set pin_slew [get_property $pin slew_max]
    if {[string is double -strict $pin_slew] && [sta::time_ui_sta $pin_slew] > $slew} {
      set slew [sta::time_ui_sta $pin_slew]
    }
  }
  return [list $latest $slew]
}

# the slew at each of those pins, in seconds, in their order
proc clock_pin_slews {} {
  set slews {}
  foreach pin $::clock_pins {
    set pin_slew [get_property $pin slew_max]
    lappend slews [expr {[string is double -strict $pin_slew] ? [sta::time_ui_sta $pin_slew] : 0.0}]
  }
  return $slews
}

# clock pins that a trial took over their ceiling: the limit, or a pin's own slew
# before the stage where that was higher
proc clock_slew_rises {} {
  set rises 0
  foreach slew [clock_pin_slews] ceiling $::slew_ceilings {
    if {$slew > $ceiling + 0.1e-12} {
      incr rises
    }
  }
  return $rises
}

proc timing_state {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# the slower twins of a clock buffer: SLVT to LVT and RVT, LVT to RVT
proc slower_cells {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} {
    return {}
  }
  set cells {}
  foreach slower [expr {$vt eq "SL" ? {L R} : {R}}] {
    set cell ${base}_ASAP7_75t_$slower
    if {[get_lib_cells -quiet */$cell] ne ""} {
      lappend cells $cell
    }
  }
  return $cells
}

# clock buffers from a register's clock pin back to its column's head
# The trunk (clktrunk_*) is shared with the lanes and held, so the walk ends there.
proc capture_buffers {register} {
  set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
  if {$pin eq ""} {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == clk"]
  }
  set buffers {}
  while {[llength $pin] == 1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [$driver is_top_level_port]} break
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[string match clktrunk_* [$inst getName]] || [[$inst getMaster] isBlock]} break
    lappend buffers $inst
    set pin [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
  }
  return $buffers
}

lassign [timing_state] setup hold slews caps
lassign [clock_state] latest clock_slew
utl::info FLW 891 "before the stage: setup [ps $setup] ps, hold [ps $hold] ps, $slews slew and\
  $caps capacitance violations, latest register clock [ps $latest] ps, worst clock pin slew [ps $clock_slew] ps"
set hold_limit [expr {min($hold, $hold_floor)}]
set slew_ceilings {}
set over 0
foreach slew [clock_pin_slews] {
  lappend slew_ceilings [expr {max($slew, $clock_slew_limit)}]
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
utl::info FLW 897 "$over register clock pins over [ps $clock_slew_limit] ps before the stage, each held to its own slew"
set swaps {}

while {[llength $swaps] < $limit && $setup < $target} {
  set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set endpoint [get_full_name [$path_end pin]]
  set end_pin [$path_end pin]
  if {[$end_pin is_top_level_port]} {
    utl::warn FLW 892 "the worst path ends at the port $endpoint, which has no capture clock here"
    break
  }
  set best ""
  foreach inst [capture_buffers [$end_pin instance]] {
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    foreach cell [slower_cells $inst] {
      replace_cell $name $cell
      lassign [timing_state] trial_setup trial_hold trial_slews trial_caps
      lassign [clock_state] trial_latest trial_clock_slew
      set trial_rises [clock_slew_rises]
      replace_cell $name $old
      utl::info FLW 893 "candidate $name to $cell: setup [ps $trial_setup] ps, hold [ps $trial_hold] ps,\
        $trial_slews slew and $trial_caps capacitance violations, latest clock [ps $trial_latest] ps,\
        worst clock pin slew [ps $trial_clock_slew] ps, $trial_rises clock pins over their ceiling"
      if {$trial_hold < $hold_limit || $trial_slews > $slews || $trial_caps > $caps} continue
      if {$trial_latest > $latest + 0.1e-12 || $trial_rises} continue
      if {$trial_setup < $setup + 0.1e-12} continue
      if {$best eq "" || $trial_setup > $best_setup \
        || ($trial_setup == $best_setup && $trial_hold > $best_hold)} {
        set best [list $name $old $cell]
        set best_setup $trial_setup
        set best_hold $trial_hold
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 894 "no slower clock buffer on the capture clock of $endpoint gains setup"
    break
  }
  lassign $best name old cell
  replace_cell $name $cell
  lassign [timing_state] setup hold slews caps
  lappend swaps $best
  utl::info FLW 895 "$name $old to $cell for $endpoint: setup [ps $setup] ps, hold [ps $hold] ps"
}

set stream [open $::env(REPORTS_DIR)/5_3_vt_swap.rpt w]
foreach swap $swaps {
  puts $stream [join $swap "\t"]
}
close $stream
lassign [clock_state] latest clock_slew
utl::info FLW 896 "[llength $swaps] clock buffers made slower, setup [ps $setup] ps, hold [ps $hold] ps,\
  latest register clock [ps $latest] ps, worst clock pin slew [ps $clock_slew] ps"

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -violators
