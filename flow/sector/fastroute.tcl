# GLOBAL ROUTING LAYERS
# Metal2 carries most pin access, so it keeps the most room; Metal5 also loses
# every fifth track to the reservation.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
source $::env(RULES_DIR)/clock_layers.tcl
