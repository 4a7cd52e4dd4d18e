# CLOCK CELLS CLEAR OF THE METAL4 STRAPS
# A clock buffer or clock gate whose pin lies under a Metal4 supply strap can
# only reach the trunk's Metal4 by a Metal3 jog round the strap, which the
# clock layer rule does not allow. Such cells are moved sideways by whole
# sites until every clock pin is 1 um clear of the strap, and held there
# (FIRM) while the rows are legalized round them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $dbu)}]
if {[info exists ::clock_cells_clearance]} {
  set clearance [expr {round($::clock_cells_clearance * $dbu)}]
}
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]

# STRAPS
set ::clock_straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4"} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend ::clock_straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
                             [$box yMin] [$box yMax]]
      }
    }
  }
}

# CLOCK CELLS
# A cell that drives a clock net is a clock buffer, inverter or gate.
proc strap_shift {left right bottom top} {
  foreach strap $::clock_straps {
    lassign $strap strap_left strap_right strap_bottom strap_top
    if {$right <= $strap_left || $left >= $strap_right || $top <= $strap_bottom || $bottom >= $strap_top} {
      continue
    }
    set to_left [expr {-((($right - $strap_left) + $::site_width - 1) / $::site_width) * $::site_width}]
    set to_right [expr {((($strap_right - $left) + $::site_width - 1) / $::site_width) * $::site_width}]
    return [expr {abs($to_left) < $to_right ? $to_left : $to_right}]
  }
  return 0
}

set ::clock_cells_held {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {!$clock_cell} {
    continue
  }
  if {[info exists ::clock_cells_only] && [$inst getName] ni $::clock_cells_only} {
    continue
  }
  set shift 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }

    set box [$iterm getBBox]
    set shift [strap_shift [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {$shift != 0} {
      break
    }
  }
  if {$shift != 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    lappend ::clock_cells_held $inst
    incr moved
  }
}
set ::clock_cells_moved $moved
puts "clock cells: $moved moved clear of the Metal4 straps"

# LEGALIZATION
detailed_placement
foreach inst $::clock_cells_held {
  $inst setPlacementStatus PLACED
}
