# register clock pins on a clone of a trunk buffer, in groups
# Sourced after the repair that follows the tree, with the tree's SDC read and clocks
# propagated. The tree builder left the result stages of g_result[2] and g_result[3] off
# the trees of their columns (229 of the 264 clock pins assigned to clktrunk_head1_clk
# and 245 of the 299 of clktrunk_head2_clk were its sinks), so each head drove them
# over the channel, and the repair cloned each head beside them. In the run
# probe-cts-clones one BUFx12f clone drove all 54 clock pins of g_result[3] at 70 to
# 86 ps at SS on the placement estimate, and another 35 of g_result[2] at up to 65 ps,
# where the leaves of clktrunk_head2_clk's own tree read at most 46 ps. The register clock pins that such a clone
# drives are split along the longer side of their box into groups of at most
# CLOCK_GROUP_LOADS. The clone keeps the group nearest to it and moves to its centre,
# and each other group gets a copy of the clone, fed from the clone's input and placed
# at the group's centre, so that every group sits on its own short net at the clone's
# depth in the tree. A result stage's region keeps other cells out, so legalization
# puts each of them just north or south of its stage.
set block [ord::get_db_block]
set most $::env(CLOCK_GROUP_LOADS)

set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  dict set register_pins $iterm 1
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach entry $group {
    incr x [lindex $entry 1]
    incr y [lindex $entry 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# an instance's origin that puts its centre at a point
proc place_at {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
    [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set copies 0
foreach clone [$block getInsts] {
  if {![regexp {^clone_\d+_clktrunk_} [$clone getName]]} continue
  set input ""
  set output ""
  foreach iterm [$clone getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      set input $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    utl::error FLW 900 "[$clone getName] has no connected input or output"
  }
  set pins {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [dict exists $register_pins $iterm]} {
      lappend pins [list $iterm {*}[pin_place $iterm]]
    }
  }
  set count [llength $pins]
  if {$count <= $most} {
    utl::info FLW 901 "[$clone getName]: $count register clock pins, left as they are"
    continue
  }
  set xs [lmap entry $pins {lindex $entry 1}]
  set ys [lmap entry $pins {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins [lsort -integer -index [expr {$height >= $width ? 2 : 1}] $pins]
  set number [expr {($count + $most - 1) / $most}]
  set size [expr {($count + $number - 1) / $number}]
  set groups {}
  for {set start 0} {$start < $count} {incr start $size} {
    lappend groups [lrange $pins $start [expr {$start + $size - 1}]]
  }
  # the group nearest to the clone stays on it
  set here [pin_place $output]
  set kept 0
  set best 1e30
  set index 0
  foreach group $groups {
    lassign [group_centre $group] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best} {
      set best $distance
      set kept $index
    }
    incr index
  }
  set index 0
  foreach group $groups {
    if {$index == $kept} {
      place_at $clone [group_centre $group]
    } else {
      set name [$clone getName]_group$index
      set copy [odb::dbInst_create $block [$clone getMaster] $name]
      place_at $copy [group_centre $group]
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    incr index
  }
  utl::info FLW 902 "[$clone getName]: $count register clock pins in [llength $groups] groups of at most $size,\
    [expr {[llength $groups] - 1}] copies"
}
utl::info FLW 903 "$copies copies of clones of the trunk's buffers for groups of register clock pins"
if {$copies} {
  # supply pins of the new cells, which global_connect ties
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
