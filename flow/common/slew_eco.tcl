source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics of the routed database, the placement estimate for new nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_slew.spef
write_spef $spef
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# load pins over the slew limit
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set loads {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && $name ni $loads} {
    lappend loads $name
  }
}
utl::info FLW 860 "[llength $loads] pins over the slew limit"

# one buffer halfway along each far branch
# A net of the entry bus feeds two lanes from a repeater beside the nearer one, so the
# pin of the other lane ends a branch of about 160 um without a repeater. The buffer
# goes on the driver's row halfway to that pin, where each half keeps a quarter of
# the branch's wire delay.
set micron [$block getDbUnitsPerMicron]
global_route -start_incremental
set added 0
foreach name $loads {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [$driver is_top_level_port]} {
    utl::warn FLW 861 "$name: its net has no single cell driver, left alone"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  set x [expr {($driver_x + $load_x) / 2}]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER_CELL) -load_pins [list $pin] \
    -location [list [expr {double($x) / $micron}] [expr {double($driver_y) / $micron}]] \
    -buffer_name slewbuf -net_name slewbuf_net
  utl::info FLW 862 "$name: buffer at [format %.1f [expr {double($x) / $micron}]] um,\
    halfway from [get_full_name $driver]"
  incr added
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# detailed routing of the changed nets, the others kept
set drc_report $::env(REPORTS_DIR)/5_route_slew_drc.rpt
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_slew.log -verbose 1
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
utl::info FLW 863 "$added buffers, $markers markers after detailed routing"
if {$markers > 0} {
  utl::error FLW 864 "detailed routing left $markers markers"
}

global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
