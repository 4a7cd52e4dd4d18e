# PARTITION PINS
# All pins are on the south edge, which faces the spine: inputs at the west
# end, sum_ at the east end, clock and controls in the middle, and each chain's
# scan pins near where the stitcher starts and ends it.
set block [ord::get_db_block]

proc bus_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

proc place_pin_row {names start step layer} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# WEST END
set inputs {}
foreach pattern {hit_valid hit_buffer hit_addr* hit_bitmap* trk_valid trk_index* trk_seed* \
                 slot_start slot_buffer slot_signal_width* slot_sideband_width*} {
  lappend inputs {*}[bus_bits $block $pattern]
}
place_pin_row {scan_in[0]} 9.6 0 Metal2
place_pin_row $inputs 19.2 2.4 Metal2

# MIDDLE
# Positions count in hundredths of a micron from the die's width, so that the
# clock pin lands on the first 0.48 um track at or east of the middle.
set die_width [expr {[[$block getDieArea] dx] / ([$block getDbUnitsPerMicron] / 100)}]
set clock_x [expr {(($die_width / 2 + 47) / 48) * 48}]
place_pin_row {scan_out[0]} [expr {($clock_x - 2400) / 100.0}] 0 Metal2
place_pin_row {rst_core_n scan_en test_mode} [expr {($clock_x - 1200) / 100.0}] 4.8 Metal2
place_pin_row {clk_core} [expr {$clock_x / 100.0}] 0 Metal4
place_pin_row {scan_in[1]} [expr {($clock_x + 2400) / 100.0}] 0 Metal2

# EAST END
set outputs {}
foreach pattern {sum_valid sum_index* sum_signal* sum_sideband_hits* sum_signal_area* \
                 sum_sideband_area* sum_overflow} {
  lappend outputs {*}[bus_bits $block $pattern]
}
set last_output [expr {($die_width - 1800) / 100.0}]
place_pin_row $outputs [expr {$last_output - 2.4 * ([llength $outputs] - 1)}] 2.4 Metal2
place_pin_row {scan_out[1]} [expr {($die_width - 840) / 100.0}] 0 Metal2

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: not placed: $unplaced"
}
