# The channel limit applies to the gaps between partitions and between a
# partition and the die's edge. A wider gap passes only as a placement region
# (the spine), in which placed cells take at least CHANNEL_MIN_FILL of the
# area. Inside a partition the gaps between macros are reported as figures.
read_db $::env(CHANNEL_DB)
set limit $::env(CHANNEL_LIMIT)
set judged [expr {$::env(CHANNEL_JUDGE) eq "yes"}]
set min_fill $::env(CHANNEL_MIN_FILL)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc um {value} {
  expr {$value / $::unit}
}

# BLOCKS AND CELLS
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$box getDX]) * [$box getDY]}]]
  }
}
if {[llength $blocks] == 0} {
  error "channels: no block in [$block getName]"
}

# FACING GAPS
# For each block side, the nearest block whose span overlaps it, or the die's
# edge. The gap spans the overlap.
proc facing {inst side} {
  set box [$inst getBBox]
  set best {}
  foreach other [concat $::blocks [list die]] {
    if {$other eq $inst} {
      continue
    }
    if {$other eq "die"} {
      set edge [dict get [list west [$::die xMin] east [$::die xMax] south [$::die yMin] north [$::die yMax]] $side]
      set span [expr {$side in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
    } else {
      set near [$other getBBox]
      if {$side in {west east}} {
        set span [list [expr {max([$box yMin], [$near yMin])}] [expr {min([$box yMax], [$near yMax])}]]
        set edge [expr {$side eq "west" ? [$near xMax] : [$near xMin]}]
      } else {
        set span [list [expr {max([$box xMin], [$near xMin])}] [expr {min([$box xMax], [$near xMax])}]]
        set edge [expr {$side eq "south" ? [$near yMax] : [$near yMin]}]
      }
      if {[lindex $span 0] >= [lindex $span 1]} {
        continue
      }
    }
    set width [dict get [list west [expr {[$box xMin] - $edge}] east [expr {$edge - [$box xMax]}] \
      south [expr {[$box yMin] - $edge}] north [expr {$edge - [$box yMax]}]] $side]
    if {$width < 0 || ([llength $best] > 0 && $width >= [lindex $best 0])} {
      continue
    }
    set best [list $width $other $edge $span]
  }
  return $best
}

# GAP FILL
proc gap_fill {inst side edge span} {
  set box [$inst getBBox]
  lassign $span low high
  if {$side in {west east}} {
    set x0 [expr {min($edge, $side eq "west" ? [$box xMin] : [$box xMax])}]
    set x1 [expr {max($edge, $side eq "west" ? [$box xMin] : [$box xMax])}]
    set y0 $low
    set y1 $high
  } else {
    set y0 [expr {min($edge, $side eq "south" ? [$box yMin] : [$box yMax])}]
    set y1 [expr {max($edge, $side eq "south" ? [$box yMin] : [$box yMax])}]
    set x0 $low
    set x1 $high
  }
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach cell $::cells {
    lassign $cell x y cell_area
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set used [expr {$used + $cell_area}]
    }
  }
  expr {$area > 0 ? $used / $area : 0.0}
}

# REPORT
set seen {}
set failed 0
set gaps 0
foreach inst $blocks {
  foreach side {west east south north} {
    set found [facing $inst $side]
    if {[llength $found] == 0} {
      continue
    }
    lassign $found width other edge span
    set other_name [expr {$other eq "die" ? "die edge" : [$other getName]}]
    set pair [lsort [list [$inst getName] [expr {$other eq "die" ? "die $side" : $other_name}]]]
    if {[dict exists $seen $pair] || $width == 0} {
      continue
    }
    dict set seen $pair 1
    incr gaps
    set fill [gap_fill $inst $side $edge $span]
    set width_um [um $width]
    if {!$judged} {
      set verdict "figure"
    } elseif {$width_um <= $limit + 1e-6} {
      set verdict "channel"
    } elseif {$fill >= $min_fill} {
      set verdict "placement region"
    } else {
      set verdict "FAIL: wider than $limit um"
      incr failed
    }
    puts [format "channels: %-24s %-5s of %-24s %8.2f um wide, %8.2f um long, cells %5.1f%%  %s" \
      [$inst getName] $side $other_name $width_um [um [expr {[lindex $span 1] - [lindex $span 0]}]] \
      [expr {100.0 * $fill}] $verdict]
  }
}
puts "channels: [$block getName] $gaps gaps, $failed failed"
if {$failed > 0} {
  exit 1
}
