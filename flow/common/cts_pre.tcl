source [file join [file dirname [info script]] clock_root.tcl]

# clock wires on M5
# The platform's clock wire estimate of 51 ohm/um is M1's, while the tree is routed
# on M5 and above at 19 ohm/um, so the tree builder would buffer it too deeply.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own and clocks them well ahead
# of the flops. Their pins are taken off here and hung on the register tree after it.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set clock_source [clock_source_of_net [$iterm getNet]]
  if {$clock_source eq ""} {
    utl::error FLW 761 "SRAM [$inst getName] has no clock from a port or clock gate"
  }
  lappend ::sram_clock_pins [list [$inst getName] $clock_source]
  $iterm disconnect
}
utl::info FLW 762 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
