# GLOBAL ROUTING LAYERS
# Metal2 carries most pin access, so it keeps the most room. The street
# between the SRAM rows has only Metal3 and Metal5 across, and Metal5 already
# loses every fifth track to the reservation, so Metal3 keeps little back.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
source $::env(RULES_DIR)/clock_layers.tcl
