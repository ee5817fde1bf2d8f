source [file join [file dirname [info script]] bands.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side [expr {double([$die dx]) / $micron}]

proc ports {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  return [lsort -dictionary $names]
}

proc bus {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc track {layer coordinate} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($coordinate * $micron - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($micron)}]
}

# Spread the ports evenly from start to end along one edge, in order, taking the layers
# in turn.
proc spread {names edge start end layers} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($end - $start) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [track $layer [expr {$start + $index * $step}]]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $micron}]]}
      west {set location [list [expr {double([$die xMin]) / $micron}] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# north edge: bank requests and entries per bank, west of the clock, weight fill east of it
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend bank_pins "bank_req\[$bank\]"
  lappend bank_pins {*}[bus bank_addr [expr {11 * $bank}] [expr {11 * $bank + 10}]]
  lappend bank_pins {*}[bus bank_tag [expr {2 * $bank}] [expr {2 * $bank + 1}]]
  lappend bank_pins "bank_grant\[$bank\]"
  lappend bank_pins "entry_valid\[$bank\]"
  lappend bank_pins {*}[bus entry_tag [expr {2 * $bank}] [expr {2 * $bank + 1}]]
  lappend bank_pins {*}[bus entry_data [expr {32 * $bank}] [expr {32 * $bank + 31}]]
}
set centre [expr {$side / 2}]
place_pin -pin_name clk -layer M5 -location [list [track M5 $centre] $side] -force_to_die_boundary
spread $bank_pins north 2.0 [expr {$centre - 1.0}] {M3 M5}
spread [list wfill_valid {*}[bus wfill_addr 0 6] {*}[bus wfill_data 0 255]] north \
  [expr {$centre + 1.0}] [expr {$side - 2.0}] {M3 M5}

# west edge
# The job and result pins face the bands that carry the shared job bus and the far
# lanes' results over the lanes, two M4 tracks apart.
proc centred {names centre} {
  set half [expr {0.048 * ([llength $names] - 1)}]
  spread $names west [expr {$centre + $half}] [expr {$centre - $half}] M4
}
proc band_centre {band} {
  return [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
}
centred [list job_valid job_ready {*}[ports job_data*]] [band_centre [lindex $lane_bands 2]]
centred [list result_valid result_ready {*}[ports result_data*]] [band_centre [lindex $lane_bands 1]]
centred [list rst_n scan_en {*}[ports scan_in*] {*}[ports scan_out*]] [band_centre [lindex $lane_bands 4]]
