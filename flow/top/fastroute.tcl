# GLOBAL ROUTING LAYERS
# Metal2 keeps room for pin access in the spine, where the logic is, but not
# in the channels, which hold only buffers and the nets that climb from the
# south pins. A region's cut comes on top of its layer's, so the spine's
# Metal2 loses 65% in all. Metal5 already loses every fifth track to the
# reservation and a strap every 9.45 um.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
source $::env(RULES_DIR)/clock_layers.tcl

# SPINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set spine_bottom 0
set spine_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "abe_sector" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
if {$spine_bottom > 0 && $spine_top < [$die yMax]} {
    set spine [lmap value [list [$die xMin] $spine_bottom [$die xMax] $spine_top] {
        expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $spine -layer Metal2 -adjustment 0.5
}
