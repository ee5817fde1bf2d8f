set name $::env(IR_NAME)
set out $::env(IR_OUT)
set limit_pct $::env(IR_LIMIT_PCT)

proc fail {message} {
  puts "ir: $message"
  puts "IR FAIL $::name"
  exit 1
}

read_db $::env(IR_ODB)
set block [ord::get_db_block]

# Without Liberty in this session, each instance draws exactly the power
# given here. With Liberty read, the solver adds the timer's own power to it.
if {![file exists $out/power.txt] || ![file exists $out/power.tsv] || ![file exists $out/resistances.tsv]} {
  fail "no power of the instances in $out"
}
set stream [open $out/power.txt]
set facts [dict create]
while {[gets $stream line] >= 0} {
  dict set facts [lindex $line 0] [lrange $line 1 end]
}
close $stream
set supply_v [dict get $facts supply_v]

set stream [open $out/power.tsv]
gets $stream
set count 0
while {[gets $stream line] >= 0} {
  lassign [split $line \t] instance master workload_w analysed_w
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail "$instance of the power table is not in the layout"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $analysed_w
  incr count
}
close $stream
if {$count != [llength [$block getInsts]]} {
  fail "the power table has $count of [llength [$block getInsts]] instances"
}

# The kit gives M8 and M9 no sheet resistance. They take M7's, as the
# sign-off command does, which is above the extraction rules' values.
set tech [ord::get_db_tech]
set stream [open $out/resistances.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] layer ohms
  [$tech findLayer $layer] setResistance $ohms
}
close $stream
set m7 [$tech findLayer M7]
foreach layer {M8 M9 Pad} {
  [$tech findLayer $layer] setResistance [$m7 getResistance]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts [format "ir: %s %.4g ohm" [$layer getName] [$layer getResistance]]
  }
}

# drop on each rail
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0

file copy -force $out/power.txt $out/summary.txt
set summary [open $out/summary.txt a]
puts $summary "level $name"
puts $summary "limit_pct $limit_pct"
set die [$block getDieArea]
puts $summary [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# macro outlines for the maps
set outlines [open $out/macros.tsv w]
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set macros [$inst getName] 1
  set box [$inst getBBox]
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [ord::dbu_to_microns $value]
  }
  puts $outlines "[string map {\\ {}} [$inst getName]]\t[join $corners \t]"
}
close $outlines

set passed 1
foreach net {VDD VSS} {
  set file $out/$net.voltage.csv
  file delete $file
  analyze_power_grid -net $net -voltage_file $file -error_file $out/$net.errors.txt
  if {![file exists $file]} {
    fail "analyze_power_grid wrote no voltages for $net"
  }

  set worst -1.0
  set worst_cell -1.0
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [string map {\\ {}} $instance] $x $y]
    }
    if {$drop > $worst_cell && ![dict exists $macros $instance]} {
      set worst_cell $drop
    }
  }
  close $stream
  if {$worst < 0} {
    fail "no instance voltages for $net"
  }

  set drop_pct [expr {100.0 * $worst / $supply_v}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set passed 0
  }
  lassign $where instance x y
  set line [format "drop %s %.3f mV %.3f %% at %s (%s, %s) %s" $net [expr {$worst * 1e3}] $drop_pct $instance $x $y $verdict]
  puts "ir: $line"
  puts $summary $line

  # A macro's current enters at the middle of each of its supply pin shapes,
  # which overstates the drop at a hardened block, so the cells alone are
  # given as well.
  set line [format "cells %s %.3f mV %.3f %%" $net [expr {$worst_cell * 1e3}] [expr {100.0 * $worst_cell / $supply_v}]]
  puts "ir: $line"
  puts $summary $line
}
close $summary

puts [format "ir: %s, %s mW analysed, limit %s%% of %s V" $name [dict get $facts analysed_power_mw] $limit_pct $supply_v]
if {$passed} {
  puts "IR PASS $name"
} else {
  puts "IR FAIL $name"
  exit 1
}
