source $::env(PLATFORM_DIR)/setRC.tcl

# signal wires in the placement estimate
# The platform's estimate comes from blocks with short, sparse nets. The top's result
# and fill buses run for hundreds of microns at minimum spacing, and extraction of the
# routed top read them at 1.7 to 2.1 times the placement estimate (runs, top grid,
# trunk and repair). Repair before routing is given that load on every signal net.
# Clock wires keep their own estimate, which matched extraction of the trunk within 3 ps.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform [read $stream]
close $stream
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform -> resistance capacitance]} {
  utl::error FLW 795 "no signal wire estimate in the platform's setRC.tcl"
}
set_wire_rc -signal -resistance $resistance -capacitance [expr {$::env(TOP_SIGNAL_CAPACITANCE_SCALE) * $capacitance}]
