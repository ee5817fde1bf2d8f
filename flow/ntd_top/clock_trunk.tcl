# clock trunk of the core clock along the bus strip
# The port drives a spine to the middle of the strip, which splits in two and then in
# four, so that each lane column gets its tap after the same number of buffers and
# about the same wire. Each tap drives its lane's clock pin directly and a head for the
# column's own registers, for which the tree builder makes the tree. Every top register
# belongs to the column whose lane centre is nearest. The heads are delayed after the
# tree is built (clock_balance.tcl) to match the lanes' own insertion.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set ::trunk_step [expr {$::env(CLOCK_TRUNK_STEP) * $micron}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ntd_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
if {[llength $lanes] != 4} {
  utl::error FLW 780 "the clock trunk needs 4 lanes, found [llength $lanes]"
}
set banks_bottom ""
foreach inst [$block getInsts] {
  if {[string match fakeram7_256x256 [[$inst getMaster] getName]]} {
    set bottom [[$inst getBBox] yMin]
    if {$banks_bottom eq "" || $bottom < $banks_bottom} {
      set banks_bottom $bottom
    }
  }
}
set lane_top [[[lindex $lanes 0 1] getBBox] yMax]
set ::strip_y [expr {($lane_top + $banks_bottom) / 2}]
set centres [lmap entry $lanes {
  set box [[lindex $entry 1] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}]

# one buffer of the trunk, placed at x y and driven from a net, with a new output net
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set site [[lindex [$block getRows] 0] getSpacing]
  $inst setLocation [expr {int($x / $site) * $site}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# a run of buffers from x0 to x1 along the strip, at most one step of wire apart,
# the last one at x1
proc trunk_run {name x0 x1 input} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::trunk_step))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [trunk_buffer ${name}_$index $x $::strip_y $net]
  }
  return $net
}

set west_edge [[[lindex $lanes 0 1] getBBox] xMin]

# sinks of the port's net
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_y [lindex [$port getFirstPinLocation] 2]
set sinks [$port_net getITerms]
utl::info FLW 781 "[llength $sinks] sinks on [$port_net getName]"

# spine, halves and quarters
set core_x [[$block getCoreArea] xMin]
set root [trunk_buffer clktrunk_root [expr {$core_x + 2 * $micron}] $port_y $port_net]
lassign $centres x0 x1 x2 x3
set middle [trunk_run clktrunk_spine $core_x [expr {($x1 + $x2) / 2}] $root]
set west [trunk_run clktrunk_west [expr {($x1 + $x2) / 2}] [expr {($x0 + $x1) / 2}] $middle]
set east [trunk_run clktrunk_east [expr {($x1 + $x2) / 2}] [expr {($x2 + $x3) / 2}] $middle]
set taps [list \
  [trunk_run clktrunk_tap0 [expr {($x0 + $x1) / 2}] $x0 $west] \
  [trunk_run clktrunk_tap1 [expr {($x0 + $x1) / 2}] $x1 $west] \
  [trunk_run clktrunk_tap2 [expr {($x2 + $x3) / 2}] $x2 $east] \
  [trunk_run clktrunk_tap3 [expr {($x2 + $x3) / 2}] $x3 $east]]

# lane pins and column heads
# The west column's head hangs on the first tap, like column 0's. Fed from the
# spine's first buffer, it needed 19 delay buffers to meet the lanes, which tracked
# the trunk's wire delay badly across corners and failed hold at the fast corner by
# 43 ps into bank 3.
set ::clock_columns {}
set ::clock_column_sinks {}
set ::clock_column_lane {}
set lane_nets $taps
foreach entry $lanes tap $taps centre $centres index {0 1 2 3} {
  dict set ::clock_columns $index [trunk_buffer clktrunk_head$index $centre [expr {$::strip_y + $micron}] $tap]
  dict set ::clock_column_sinks $index {}
  dict set ::clock_column_lane $index $index
}
dict set ::clock_columns west [trunk_buffer clktrunk_headwest [expr {($core_x + $west_edge) / 2}] $::strip_y [lindex $taps 0]]
dict set ::clock_column_sinks west {}
dict set ::clock_column_lane west 0

# each sink onto its lane net or its column
# The dispatcher copies in the channel west of u_lane1 to u_lane3 get a column of their
# own, whose head stands among them and hangs on their lane's tap, which clocks them
# late against the hash unit that feeds them. The result stages stay on the nearest
# bank column; on heads of their own they were clocked 40 to 50 ps after the lanes,
# late for the merge unit that they feed across the lanes (run top-r4a).
set targets {}
set stage_places {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set lane [lsearch -exact -index 0 $lanes [$inst getName]]
  if {$lane >= 0} {
    lappend targets [list $iterm lane $lane]
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  if {[regexp {^g_dispatch\[([1-3])\]\.} $name -> stage]} {
    set column stage$stage
    dict lappend stage_places $column [list $x $y]
  } elseif {$x < $west_edge} {
    set column west
  } else {
    set column 0
    foreach centre $centres index {0 1 2 3} {
      if {abs($x - $centre) < abs($x - [lindex $centres $column])} {
        set column $index
      }
    }
  }
  lappend targets [list $iterm column $column]
}
# A feed buffer at the head of the channel splits the run from the tap, which is
# about 200 um long, into two of the trunk's steps.
dict for {column places} $stage_places {
  set lane [string range $column 5 end]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places])}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places])}]
  set feed [trunk_buffer clktrunk_feed$column $x [expr {$lane_top - 2 * $micron}] [lindex $taps $lane]]
  dict set ::clock_columns $column [trunk_buffer clktrunk_head$column $x $y $feed]
  dict set ::clock_column_sinks $column {}
  dict set ::clock_column_lane $column $lane
}

set counts {}
foreach target $targets {
  lassign $target iterm kind where
  if {$kind eq "lane"} {
    set net [lindex $lane_nets $where]
  } else {
    dict incr counts $where
    set net [dict get $::clock_columns $where]
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend ::clock_column_sinks $where "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 782 "column sinks $counts, lane pins on [join [lmap net $lane_nets {$net getName}] {, }]"

# the tree builder works below the heads only, and on the register-port clock
set tree_nets [lmap {index net} $::clock_columns {$net getName}]
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 783 "tree nets: $tree_nets"
