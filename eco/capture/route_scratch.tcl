# Routes the nets that gained a pin, in a design in which every other net is
# special wiring, so that nothing else can move.
foreach lef $::env(SCRATCH_LEFS) {
  read_lef $lef
}
read_def $::env(SCRATCH_DEF)

# ROUTING
set_routing_layers -signal $::env(SCRATCH_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(SCRATCH_WORK)/route_drc.rpt -verbose 1

write_def $::env(SCRATCH_OUT)
