source $::env(PLATFORM_DIR)/fastroute.tcl

# Over the lanes the top has only the M6 bands and M7. Derated like the other layers,
# the bands held fewer tracks than the job bus has wires, and its far segments went
# round through the bus strip on M2 and M3.
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
