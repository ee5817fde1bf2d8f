# bump array centred on the die, VDD and VSS alternating along rows and
# columns. The M8 and M9 straps alternate every bump_pitch / 8, so one strap
# of each net passes under every pad at bump_pitch / 16 from its centre.
set ::bump_pitch 50.0
set ::bump_pad 16.0
set ::bump_strap_offset [expr {$::bump_pitch / 16}]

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

# feed points for signoff's [power] sources: four points on the net's own
# M9 strap inside each pad
proc bump_sources {die_width die_height} {
  set points {VDD {} VSS {}}
  foreach site [bump_sites $die_width $die_height] {
    lassign $site net x y
    set strap_x [expr {$net eq "VDD" ? $x - $::bump_strap_offset : $x + $::bump_strap_offset}]
    foreach step {-0.375 -0.125 0.125 0.375} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step * $::bump_pad}]]
    }
  }
  set lines {}
  foreach net {VDD VSS} {
    lappend lines "sources.$net = \[[join [dict get $points $net] {, }]\]"
  }
  return [join $lines "\n"]
}
