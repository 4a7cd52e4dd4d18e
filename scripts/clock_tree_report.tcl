foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc is_gate {master} {
  return [string match sg13g2_slgcp_* [$master getName]]
}

proc is_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set mterm [$iterm getMTerm]
  if {![$iterm isInputSignal] || [is_gate $master] || [is_buffer $master]} {
    return 0
  }
  return [expr {[$mterm getSigType] eq "CLOCK" || ([$master isBlock] && [string match -nocase *clk* [$mterm getName]])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# ROOTS
set roots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [string match -nocase *clk* [$bterm getName]]} {
    if {[$bterm getNet] ne "NULL"} {
      lappend roots [list [$bterm getNet] [$bterm getName]]
    }
  }
}
if {[llength $roots] == 0} {
  puts "Error: no clock port found on [$block getName]"
  exit 1
}

# WALK
# Each entry is a net, its depth and the gate it hangs from. Depth counts
# buffers, inverters and gates from the port.
set work {}
foreach root $roots {
  lappend work [list [lindex $root 0] 0 "root [lindex $root 1]"]
}
set seen [dict create]
set buffers [dict create]
set gate_sinks [dict create]
while {[llength $work] > 0} {
  lassign [lindex $work 0] net depth owner
  set work [lrange $work 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      dict set buffers $inst [list [expr {$depth + 1}] $owner 0]
      set next [output_net $inst]
      if {$next ne ""} {
        lappend work [list $next [expr {$depth + 1}] $owner]
      }
    } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [output_net $inst]
      if {$next ne ""} {
        lappend work [list $next [expr {$depth + 1}] [$inst getName]]
      }
      dict lappend gate_sinks [$inst getName]
    } elseif {[is_sink $iterm]} {
      incr sinks
      dict lappend gate_sinks $owner $inst
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [dict exists $buffers $driver]} {
    lassign [dict get $buffers $driver] level buffer_owner count
    dict set buffers $driver [list $level $buffer_owner [expr {$count + $sinks}]]
  }
}

# LEVELS
if {[dict size $buffers] == 0} {
  puts "Error: no clock tree buffer found in [$block getName]"
  exit 1
}
set lines [list "Clock tree of [$block getName] from $::env(CLOCK_DB)" ""]
dict for {inst row} $buffers {
  lassign $row level owner sinks
  dict incr by_level $level
  dict incr by_owner $owner
}
lappend lines "Buffers and inverters by depth (clock gates count as a level)"
lappend lines [format "  %6s %8s" depth buffers]
foreach level [lsort -integer [dict keys $by_level]] {
  lappend lines [format "  %6d %8d" $level [dict get $by_level $level]]
}
lappend lines [format "  %6s %8d" total [dict size $buffers]]

# LEAF CLUSTERS
set histogram [dict create]
set leaves 0
set leaf_sinks 0
set over 0
dict for {inst row} $buffers {
  set sinks [lindex $row 2]
  if {$sinks == 0} {
    continue
  }
  incr leaves
  incr leaf_sinks $sinks
  if {$sinks > $fanout_limit} {
    incr over
  } else {
    dict incr histogram $sinks
  }
}
lappend lines "" "Sinks per leaf buffer (fanout limit $fanout_limit)"
lappend lines [format "  %6s %8s" sinks leaves]
for {set sinks 1} {$sinks <= $fanout_limit} {incr sinks} {
  set count [expr {[dict exists $histogram $sinks] ? [dict get $histogram $sinks] : 0}]
  lappend lines [format "  %6d %8d" $sinks $count]
}
lappend lines [format "  %6s %8d" ">$fanout_limit" $over]
if {$leaves == 0} {
  puts "Error: no leaf buffer drives a clock sink"
  exit 1
}
lappend lines [format "  %d leaf buffers, mean %.2f sinks" $leaves [expr {double($leaf_sinks) / $leaves}]]

# GATES
lappend lines "" "Per gate (or root): buffers below it, sinks, sink bounding box and distance of the gate from the sink centre (um)"
lappend lines [format "  %-56s %7s %6s %9s %9s %9s" gate buffers sinks width height distance]
foreach owner [lsort [dict keys $gate_sinks]] {
  set sinks [dict get $gate_sinks $owner]
  set count [expr {[dict exists $by_owner $owner] ? [dict get $by_owner $owner] : 0}]
  if {[llength $sinks] == 0} {
    lappend lines [format "  %-56s %7d %6d" $owner $count 0]
    continue
  }
  set xs {}
  set ys {}
  foreach inst $sinks {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set centre_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set distance "-"
  set gate [$block findInst $owner]
  if {$gate ne "NULL"} {
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set distance [format %.1f [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]]
  }
  lappend lines [format "  %-56s %7d %6d %9.1f %9.1f %9s" $owner $count [llength $sinks] \
    [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}] $distance]
}
lappend lines "" "Distance is Manhattan, from the gate centre to the centre of its sinks' bounding box."

set channel [open $::env(CLOCK_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lrange $lines 0 30] "\n"]
