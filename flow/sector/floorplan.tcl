# MACRO ROWS
# The outer row (banks 1 to 3) sits at the north edge, pins down. The inner row
# (hit map, then bank 0) faces it across a street of about 100 um, pins up, and
# ends about 220 um short of the east edge. Both pin edges lie on row
# boundaries, and every origin on the site grid.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {[[lindex [$block getRows] 0] getSpacing]}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc snap_down {value step base} {
  expr {$base + (($value - $base) / $step) * $step}
}

proc snap_up {value step base} {
  expr {$base + (($value - $base + $step - 1) / $step) * $step}
}

set hit_maps {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    lappend hit_maps $inst
  } elseif {[string match RM_IHPSG13_1P_* $master]} {
    lappend banks $inst
  }
}
if {[llength $hit_maps] != 1 || [llength $banks] != 4} {
  error "floorplan: expected one two-port and four single-port SRAMs, found [llength $hit_maps] and [llength $banks]"
}

# Bank k is the instance whose name holds k as its last number.
proc bank_index {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  return $index
}
set banks [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $banks]
set hit_map [lindex $hit_maps 0]

# OUTER ROW
set gap [expr {84 * $site_width}]
set die [$block getDieArea]
set bank_height [[[lindex $banks 1] getMaster] getHeight]
set outer_pins [snap_down [expr {[$die yMax] - $bank_height}] $row_height [$core yMin]]
set x [$core xMin]
foreach bank [lrange $banks 1 3] {
  $bank setOrient R0
  $bank setLocation $x $outer_pins
  $bank setPlacementStatus LOCKED
  set x [expr {$x + [[$bank getMaster] getWidth] + $gap}]
}

# INNER ROW
# A channel of about 50 um at the west end gives the street above the hit map
# a way south for clock trunks and signals, since no vertical layer crosses
# an SRAM.
set street [expr {100 * $units}]
set inner_pins [snap_down [expr {$outer_pins - $street}] $row_height [$core yMin]]
set x [expr {[$core xMin] + 105 * $site_width}]
foreach sram [list $hit_map [lindex $banks 0]] {
  set height [[$sram getMaster] getHeight]
  $sram setOrient MX
  $sram setLocation $x [expr {$inner_pins - $height}]
  $sram setPlacementStatus LOCKED
  set x [snap_up [expr {$x + [[$sram getMaster] getWidth] + 42 * $site_width}] $site_width [$core xMin]]
}

foreach sram [concat $hit_maps $banks] {
  set box [$sram getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$sram getName] [$sram getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
