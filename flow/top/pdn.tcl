# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Every pattern repeats at 48 um across and 18.9 um up, so that the channels
# between and around the sectors each get a strap of both nets. Metal5 straps
# sit midway between two reserved tracks (every 2.1 um from the die's edge).
# Offsets count from the core's corner, which sits a row above the die's.
set block [ord::get_db_block]
set core_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
proc above_core {y pitch core_y} {
    expr {fmod($y - $core_y + 100 * $pitch, $pitch)}
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 48.0 -offset 2.4 -spacing 3.6
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 18.9 \
    -offset [above_core 5.25 18.9 $core_y] -spacing 7.2
add_pdn_stripe -grid core -layer TopMetal1 -width 2.0 -pitch 48.0 -offset 2.4 -spacing 2.8
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 18.9 \
    -offset [above_core 4.725 18.9 $core_y] -spacing 5.45 \
    -extend_to_boundary

# Rails reach Metal4 through Via1 to Via3 only, so no stack crosses Metal5
# outside a Metal5 strap.
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SECTORS
# The sectors' TopMetal1 pins join the TopMetal2 straps that pass over them.
define_pdn_grid -name sector -macro -cells abe_sector -grid_over_boundary
add_pdn_connect -grid sector -layers {TopMetal1 TopMetal2}
