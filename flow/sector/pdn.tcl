# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps are 1.4 um wide and centred between two reserved tracks. A
# strap's offset is taken to its centre line from the core's lower edge, which
# is on the 2.1 um reservation grid (18.9 um = 9 x 2.1 um), so every centre is
# 1.05 um past a reserved track and 0.25 um clear of the next.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 12.0 -spacing 10.8
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch 25.2 -offset 1.05 -spacing 11.2
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -spacing 33.8
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAMs' supply pins run upright on Metal4 and get Metal5 straps across
# them. Their offsets count from each SRAM's own lower edge, so each SRAM gets
# a grid of its own that puts the straps back on the die's reservation grid.
set block [ord::get_db_block]
set period [expr {round(2.1 * [$block getDbUnitsPerMicron])}]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set name [$sram getName]
  set bottom [[$sram getBBox] yMin]
  set offset [expr {(($period / 2 - $bottom) % $period + $period) % $period}]
  # The grid matches names as regular expressions, and escaped brackets in
  # names match no escape there, so every other character becomes a dot.
  regsub -all {\W} $name . pattern
  define_pdn_grid -name "sram $name" -macro -instances "^$pattern\$" \
    -voltage_domains CORE -halo 2.0
  add_pdn_stripe -grid "sram $name" -layer Metal5 -width 1.4 -pitch 12.6 \
    -offset [expr {$offset / double([$block getDbUnitsPerMicron])}] -spacing 4.9
  add_pdn_connect -grid "sram $name" -layers {Metal4 Metal5}
  add_pdn_connect -grid "sram $name" -layers {Metal5 TopMetal1}
}
