# bump array centred on the die, VDD and VSS alternating along rows and
# columns. The M8 and M9 straps alternate between the nets every bump_pitch / 16,
# so two straps of each net pass under every pad, and a pad's own net has one on
# each side of its centre.
set ::bump_pitch 50.0
set ::bump_pad 16.0
set ::bump_strap_step [expr {$::bump_pitch / 16}]
set ::bump_strap_width 2.0

proc bump_sites {die_width die_height} {
  set pitch $::bump_pitch
  set columns [expr {int($die_width / $pitch)}]
  set rows [expr {int($die_height / $pitch)}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $sites
}

# centres of the net's own M9 straps that lie whole under the pad at x
proc bump_straps {net x} {
  set step $::bump_strap_step
  set first [expr {$net eq "VDD" ? -$step / 2 : $step / 2}]
  set straps {}
  foreach offset [list [expr {$first - 2 * $step}] $first [expr {$first + 2 * $step}]] {
    if {abs($offset) + $::bump_strap_width / 2 <= $::bump_pad / 2} {
      lappend straps [expr {$x + $offset}]
    }
  }
  return $straps
}

# feed points for signoff's [power] sources: four points on each of the net's
# M9 straps inside each pad
proc bump_sources {die_width die_height} {
  set points {VDD {} VSS {}}
  foreach site [bump_sites $die_width $die_height] {
    lassign $site net x y
    foreach strap_x [bump_straps $net $x] {
      foreach step {-0.375 -0.125 0.125 0.375} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $::bump_pad}]]
      }
    }
  }
  set lines {}
  foreach net {VDD VSS} {
    lappend lines "sources.$net = \[[join [dict get $points $net] {, }]\]"
  }
  return [join $lines "\n"]
}
