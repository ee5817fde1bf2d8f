set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)
set stage $::env(ABSTRACT_STAGE)

# one corner a session
# With several corners loaded, the fast view gets the slow clock-to-output and hides
# hold misses at the top.
read_db $results/$stage.odb
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# constraints without driving cells
# write_timing_model counts a port's driving cell into every arc (25 ps from the clock
# port), which the top would then count a second time.
set source [open $results/$stage.sdc]
set sdc $::env(OBJECTS_DIR)/${name}_abstract_$corner.sdc
set stream [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} continue
  puts $stream $line
}
close $source
close $stream
read_sdc $sdc

# input slew
# write_timing_model gives each input a scalar setup and hold constraint, timed with
# the slew set on the port. At an ideal slew the setup constraint left out what the
# lane's first buffers take at a real one: on entry_data[252] the lane alone read
# +134.7 ps with an ideal slew and +70.4 ps at 320 ps, and the flat check failed where
# the top met setup through the view. Setup is therefore taken at the kit's slew limit,
# which the view also gives each input below as max_transition, and hold at an ideal
# slew, the fastest arrival.
set limit ""
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *fakeram* $lib]} continue
  set text [exec gzip -dcf $lib]
  if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
    regexp {time_unit\s*:\s*"([^"]+)"} $text -> kit_unit
    break
  }
}
if {$limit eq ""} {
  utl::error FLW 850 "no default_max_transition in the $corner liberty files"
}
set_input_transition -max $limit [all_inputs -no_clocks]
set_input_transition -min 0 [all_inputs -no_clocks]

# parasitics and clocks
# The routed lane is read with its extracted parasitics. Before routing the views are
# estimates from placement parasitics, with ideal clocks before the tree is built.
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
if {[string match {[45]_*} $stage] || $stage eq "6_final"} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}
write_timing_model $results/${name}_${corner}.lib

# input slew limit
# write_timing_model gives the ports no max_transition, so the top's repair and its
# sign-off left the lane pins unchecked, and routed nets reached them at over 1 ns.
# Each input takes the kit's default limit of the corner, in the same time unit, since
# the timer applies a library's default_max_transition to output pins only.
set stream [open $results/${name}_${corner}.lib]
set view [read $stream]
close $stream
if {![regexp {time_unit\s*:\s*"([^"]+)"} $view -> view_unit] || $view_unit ne $kit_unit} {
  utl::error FLW 852 "the $corner view's time unit differs from the kit's $kit_unit"
}
if {![regsub -all {(\n(\s*)direction : input;)} $view "\\1\n\\2max_transition : $limit;" view]} {
  utl::error FLW 851 "no input pin in the $corner view"
}
set stream [open $results/${name}_${corner}.lib w]
puts -nonewline $stream $view
close $stream
