# exits 0 when the threshold swaps can take the first rebuild stage's routed top as it
# is, and with any other code (an error included) when the second stage must run
package require json

lassign $argv report setup_limit_ps
set metrics [json::json2dict [read [open $report]]]

set wanted {
  finish__timing__setup__ws
  finish__timing__hold__ws
  finish__timing__drv__max_slew
  finish__timing__drv__max_cap
}
foreach key $wanted {
  if {![dict exists $metrics $key] || ![string is double -strict [dict get $metrics $key]]} {
    puts "rebuild2: $report has no $key, so the second stage runs"
    exit 1
  }
}

# the flow's metrics are in the library's time unit, ps in ASAP7
set setup_ps [dict get $metrics finish__timing__setup__ws]
set hold_ps [dict get $metrics finish__timing__hold__ws]
set slew [dict get $metrics finish__timing__drv__max_slew]
set capacitance [dict get $metrics finish__timing__drv__max_cap]
puts [format "rebuild2: first stage setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_ps $hold_ps $slew $capacitance]

if {$setup_ps < -$setup_limit_ps || $hold_ps < 0 || $slew > 0 || $capacitance > 0} {
  puts "rebuild2: the second stage runs"
  exit 1
}
puts "rebuild2: within $setup_limit_ps ps of setup with hold, slew and capacitance met, so the swaps take the first stage as it is"
exit 0
