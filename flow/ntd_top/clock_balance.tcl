# column heads delayed to the lanes' registers
# A lane's registers are clocked LANE_CLOCK_INSERTION_PS after its clock pin, while a
# column's tree is shallower. Buffers go in front of each head until the mean arrival
# of the column's registers at the slow corner is within half a buffer of its lane's
# (u_lane0's for the west column, and its own lane's for a channel's stages).
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc column_mean {column} {
  set total 0.0
  set count 0
  foreach name [dict get $::clock_column_sinks $column] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival eq "INF" || $arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 785 "column $column has no timed register"
  }
  return [expr {$total / $count}]
}

set step_ps 16.0
set added_before {}
set mean_before {}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {column net} $::clock_columns {
    set lane [dict get $::clock_column_lane $column]
    set target [expr {[get_property [get_pins u_lane$lane/clk] arrival_max_rise] + $::env(LANE_CLOCK_INSERTION_PS)}]
    set mean [column_mean $column]
    if {[dict exists $added_before $column] && [dict get $added_before $column] > 0} {
      set step_ps [expr {max(5.0, ($mean - [dict get $mean_before $column]) / [dict get $added_before $column])}]
    }
    dict set mean_before $column $mean
    set count [expr {int(floor(($target - $mean) / $step_ps + 0.5))}]
    utl::info FLW 786 [format "column %s: registers at %.1f ps, lane registers at %.1f ps, %d buffers of %.1f ps added" \
      $column $mean $target [expr {max($count, 0)}] $step_ps]
    dict set added_before $column [expr {max($count, 0)}]
    set head [$block findInst clktrunk_head$column]
    lassign [$head getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [[$head findITerm A] getNet]
      set name clktrunk_delay${column}_[incr ::clock_delay_count]
      set delay [odb::dbInst_create $block $::trunk_master $name]
      $delay setLocation [expr {$x - ($index + 1) * [$::trunk_master getWidth]}] $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $input
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$delay findITerm Y] connect $output
      [$head findITerm A] disconnect
      [$head findITerm A] connect $output
      incr added
    }
  }
  if {$added == 0} break
}
detailed_placement

# The trunk's buffers are kept from the repair that follows, which once cloned
# column 1's head onto the lane's tap and loaded u_lane1's clock pin with a wire to
# the channel. The tree builder had to be free to buffer the trunk's nets. Their
# supply pins are tied first, since global_connect passes over dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
