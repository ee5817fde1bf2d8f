source [file join [file dirname [info script]] bumps.tcl]

read_db $::env(TOP_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set file [open $::env(TOP_WORK)/power_sources.toml w]
puts $file "\[power\]"
puts $file [bump_sources [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
close $file
