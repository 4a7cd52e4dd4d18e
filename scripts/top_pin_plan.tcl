# FLOORPLAN
# The top's own floorplan and pin scripts on a netlist with the sector as a
# black box and an abstract of the placed sector. CI builds no top layout,
# and the floorplan check then holds the pins that these scripts place.
foreach lef $::env(PLAN_LEFS) {
  read_lef $lef
}
read_verilog $::env(PLAN_NETLIST)
link_design abe
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite
source $::env(COMMON_DIR)/make_tracks.tcl
source $::env(TOP_DIR)/floorplan.tcl

# PINS
source $::env(TOP_DIR)/pins.tcl
write_db $::env(PLAN_OUTPUT)
