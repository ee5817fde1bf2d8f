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
set lane_nets $taps
foreach entry $lanes tap $taps centre $centres index {0 1 2 3} {
  dict set ::clock_columns $index [trunk_buffer clktrunk_head$index $centre [expr {$::strip_y + $micron}] $tap]
  dict set ::clock_column_sinks $index {}
}
dict set ::clock_columns west [trunk_buffer clktrunk_headwest [expr {($core_x + $west_edge) / 2}] $::strip_y [lindex $taps 0]]
dict set ::clock_column_sinks west {}

# each sink onto its lane net or its column's head
set counts {0 0 0 0 0}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set lane [lsearch -exact -index 0 $lanes [$inst getName]]
  if {$lane >= 0} {
    set net [lindex $lane_nets $lane]
  } else {
    lassign [$inst getLocation] x y
    set column 0
    foreach centre $centres index {0 1 2 3} {
      if {abs($x - $centre) < abs($x - [lindex $centres $column])} {
        set column $index
      }
    }
    if {$x < $west_edge} {
      set column west
    }
    set slot [expr {$column eq "west" ? 4 : $column}]
    lset counts $slot [expr {[lindex $counts $slot] + 1}]
    set net [dict get $::clock_columns $column]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend ::clock_column_sinks $column "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 782 "column sinks $counts (lanes 0 to 3, west), lane pins on [join [lmap net $lane_nets {$net getName}] {, }]"

# the tree builder works below the heads only, and on the register-port clock
set tree_nets [lmap {index net} $::clock_columns {$net getName}]
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
utl::info FLW 783 "tree nets: $tree_nets"
