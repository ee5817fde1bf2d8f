# liberty of one corner
read_corner_liberty [setting CHECK_CORNER] [setting CHECK_LIBERTY]

# both levels, linked flat
read_verilog [readable [setting FLAT_LANE_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design ntd_top
set lanes [lsort [lmap cell [get_cells -filter "ref_name == ntd_lane"] {get_full_name $cell}]]
if {![llength $lanes]} {
  error "ntd_top has no ntd_lane instance"
}
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} {
    error "$lane is linked as a black box, not to the lane netlist"
  }
}
inform "lane instances" [llength $lanes] [join $lanes " "]

# parasitics, the top's and one copy of the lane's for every instance
proc read_parasitics {lanes} {
  read_spef [readable [setting FLAT_TOP_SPEF]]
  foreach lane $lanes {
    read_spef -path $lane [readable [setting FLAT_LANE_SPEF]]
  }
}
read_parasitics $lanes

# constraints of the mode against the built tree
set ::clock_tree_built 1
read_sdc [readable [setting CHECK_SDC]]
set_propagated_clock [all_clocks]

# The top's constraints derate only the bank SRAMs, so the weight SRAMs inside
# the lanes get the derates that the lane's own constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# The SDC sets port loads after the first read, and OpenSTA times a load set
# after the SPEF wrongly until the SPEF is read again.
read_parasitics $lanes

# annotation
# Nets without loads (unused ports, dummy clock loads) carry no parasitics and
# tie cell outputs are partly annotated. Any other gap fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set loaded_gaps {}
set partial_gaps {}
foreach line [split $annotation "\n"] {
  if {[string match {*partially unannotated drivers*} $line]} {
    set section partial
    continue
  }
  if {[string match {*unannotated drivers*} $line]} {
    set section unannotated
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$section eq "partial"} {
    if {$pin eq "" || ![string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend partial_gaps $name
    }
    continue
  }
  if {$pin eq "" && [get_ports -quiet $name] eq ""} {
    lappend loaded_gaps $name
    continue
  }
  # A driving pin is among the pins of its net, a driving port is not.
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set own [expr {$pin ne "" ? 1 : 0}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own} {
    lappend loaded_gaps $name
  }
}
if {$section eq ""} {
  error "report_parasitic_annotation gave no summary"
}
judge "loaded drivers without parasitics" [llength $loaded_gaps] "0 [lrange $loaded_gaps 0 2]" \
  [expr {![llength $loaded_gaps]}]
judge "partly annotated drivers (tie cells aside)" [llength $partial_gaps] "0 [lrange $partial_gaps 0 2]" \
  [expr {![llength $partial_gaps]}]
