# hold buffers on the inputs named by ECO_INPUT_HOLD_PORTS taken off the routed copy
# that the ECO then repairs (eco_inputs.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_inputs.tcl]
set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(ECO_INPUT_HOLD_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      incr ports
      break
    }
  }
}
if {$ports == 0} {
  utl::error FLW 798 "no input matches $::env(ECO_INPUT_HOLD_PORTS)"
}

# the flow may leave these inputs unpadded, as it left every wfill_* input in run
# release-4, and then nothing is removed
set removed [eco_remove_input_holds $block $::env(ECO_INPUT_HOLD_PORTS)]
utl::info FLW 799 "$removed hold buffers removed from $ports inputs"
write_db $::env(RESULTS_DIR)/5_2_route_routed.odb
