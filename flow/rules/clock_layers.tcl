# CLOCK LAYERS
# Clock nets above the leaf buffers route on Metal4 and Metal5 only.
set_routing_layers -clock Metal4-Metal5
