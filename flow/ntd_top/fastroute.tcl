# The global router keeps a quarter of every layer's tracks in reserve. Over the lanes
# it also counts only about 3 of the 9 M6 tracks in each gcell of a reserved band as
# free and no M7 track above the lanes' M6 obstructions, so with the reserve on M6 and
# M7 it sent the result and job hops round the lane row through the strips north and
# south of it, on M2 and M4. M6 and M7 therefore keep every track.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.25
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# double spacing on the clock trunk
# With every M6 track free the router packed the bus strip's M6 beside the trunk, whose
# hops of 80 um grew from 14 to 21 ps each. The trunk exists from the clock tree on, so
# this part acts when the file is sourced again before global routing.
set block [ord::get_db_block]
set trunk_nets {}
foreach inst [$block getInsts] {
  if {![string match clktrunk_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend trunk_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $trunk_nets]} {
  if {[$block findNonDefaultRule trunk_spacing] eq "NULL"} {
    create_ndr -name trunk_spacing -spacing {M4 0.096 M5 0.096 M6 0.128 M7 0.128}
  }
  foreach name $trunk_nets {
    assign_ndr -ndr trunk_spacing -net $name
  }
  utl::info FLW 805 "[llength $trunk_nets] nets of the clock trunk at double spacing"
}
