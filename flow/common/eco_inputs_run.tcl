# hold buffers on the inputs named by ECO_INPUT_HOLD_PORTS taken off the routed copy
# that the ECO then repairs (eco_inputs.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_inputs.tcl]
set removed [eco_remove_input_holds [ord::get_db_block] $::env(ECO_INPUT_HOLD_PORTS)]
if {$removed == 0} {
  utl::error FLW 798 "no hold buffer found on the inputs $::env(ECO_INPUT_HOLD_PORTS)"
}
write_db $::env(RESULTS_DIR)/5_2_route_routed.odb
