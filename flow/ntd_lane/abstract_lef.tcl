source [file join [file dirname [info script]] bands.tcl]

set name $::env(DESIGN_NAME)
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb

# M1 to M5 are obstructed to the lane's edge. A ring of 0.3 um left free for the edge
# pins let the top route over the routed lane's pin jogs and vias there, which the
# GDS showed as 46 shorts between lane pins. On M6 the obstruction stops at the
# reserved bands, where the top routes, and at the supply pins, where the top's M7
# straps land.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $micron}]
set low_edge 0.0
set high_edge $side
set m6 [[ord::get_db_tech] findLayer M6]

set free {}
foreach band $lane_bands {
  lappend free $band
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m6} continue
      lappend free [list [expr {double([$box yMin]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
}

set m6_rects {}
set south $low_edge
foreach span [lsort -real -index 0 $free] {
  lassign $span low high
  if {$low > $south} {
    lappend m6_rects [list $south [expr {min($low, $high_edge)}]]
  }
  set south [expr {max($south, $high)}]
}
if {$south < $high_edge} {
  lappend m6_rects [list $south $high_edge]
}

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5} {
  append obstructions "    LAYER $layer ;\n"
  append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $low_edge $low_edge $high_edge $high_edge]
}
append obstructions "    LAYER M6 ;\n"
foreach span $m6_rects {
  lassign $span low high
  append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $low_edge $low $high_edge $high]
}
append obstructions "  END\n"

set raw $::env(OBJECTS_DIR)/${name}_raw.lef
write_abstract_lef $raw
set stream [open $raw]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $name\n" $text]
if {$start < 0 || $end < 0} {
  utl::error FLW 741 "no obstruction section in $raw"
}
set text "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 1}] end]"

# supply pins with 5.4 um pieces laid over each strap
# A drop analysis of the top joins the lane's current to each pin shape at the shape's
# centre, so a pin drawn as one strap across the lane would draw all its current at the
# lane's centre line, about 90 ohm from the ends of each 0.288 um strap. The lane takes
# it through its M5 straps every 5.4 um along the strap, so each strap also carries
# pieces of that length, after all the straps. The metal and the pin outline are
# unchanged.
set piece 5.4
set pieces 0
foreach supply {VDD VSS} {
  set first [string first "\n  PIN $supply\n" $text]
  set last [string first "\n  END $supply\n" $text]
  set port_end [string last "\n    END\n" $text $last]
  if {$first < 0 || $port_end < $first} {
    utl::error FLW 743 "no port of pin $supply in $raw"
  }
  set section [string range $text $first $port_end]
  set added ""
  foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT +(\S+) +(\S+) +(\S+) +(\S+) ;} $section] {
    for {set x $x0} {$x < $x1 - 1e-6} {set x [expr {$x + $piece}]} {
      append added [format "        RECT  %.3f %s %.3f %s ;\n" $x $y0 [expr {min($x + $piece, $x1)}] $y1]
      incr pieces
    }
  }
  set text "[string range $text 0 $port_end]$added[string range $text [expr {$port_end + 1}] end]"
}
utl::info FLW 744 "$pieces pieces over the supply straps"

set stream [open $::env(RESULTS_DIR)/$name.lef w]
puts -nonewline $stream $text
close $stream
utl::info FLW 742 "[llength $m6_rects] M6 obstructions beside [llength $lane_bands] bands"
