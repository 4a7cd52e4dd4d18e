# MACRO REGISTERS
# A register that captures a macro's output through at most two gates, not
# counting buffers and inverters, is moved with those cells to just outside
# the macro's pin edge in front of the pin. The macro's read takes most of
# the period, so the wire left for the gates and the register must be short;
# the register's own loads can be far. A register behind a clock gate that
# drives a macro's input through buffers alone moves there too, so that its
# gate can follow and the gated branch does not reach round the macro row.
# Other input registers stay: their paths have slack, and a full row of them
# at every pin edge crowds the street. With ::macro_registers_hold set, the
# same registers are only fixed where they stand, so that later repairs
# leave them, and their clock tree's clusters, at the pin edge.
set block [ord::get_db_block]
set moved 0
set moved_behind {}
set holding [expr {[info exists ::macro_registers_hold] && $::macro_registers_hold}]

proc register_behind {iterm depth {steps 10}} {
  set found {}
  if {$steps == 0} {
    return {}
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach sink [$net getITerms] {
    if {[$sink getIoType] ne "INPUT" || [$sink getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && [[$sink getMTerm] getName] in {D SCD}} {
      lappend found [list $inst {}]
      continue
    }
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$pin getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$pin getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      }
    }
    set left [expr {$inputs > 1 ? $depth - 1 : $depth}]
    if {$left < 0} {
      continue
    }
    foreach output $outputs {
      foreach item [register_behind $output $left [expr {$steps - 1}]] {
        lassign $item register gates
        lappend found [list $register [concat [list $inst] $gates]]
      }
    }
  }
  return $found
}

# The register that drives a macro's input, through buffers and inverters
# alone, with those cells.
proc register_ahead {iterm {steps 10}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $steps == 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  if {[$inst findITerm CLK] ne "NULL" && [[$driver getMTerm] getName] in {Q Q_N}} {
    return [list [list $inst {}]]
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    return {}
  }
  set found {}
  foreach item [register_ahead [lindex $inputs 0] [expr {$steps - 1}]] {
    lassign $item register gates
    lappend found [list $register [concat [list $inst] $gates]]
  }
  return $found
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![$macro isPlaced]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] in {MX R180}}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {[$iterm getIoType] eq "OUTPUT"} {
      set found [register_behind $iterm 2]
    } else {
      set found {}
      foreach item [register_ahead $iterm] {
        set clock_driver [[[[lindex $item 0] findITerm CLK] getNet] getFirstOutput]
        if {$clock_driver ne "NULL" && [[$clock_driver getInst] findITerm GCLK] ne "NULL"} {
          lappend found $item
        }
      }
    }
    foreach item $found {
      lassign $item register gates
      set cells [concat $gates [list $register]]
      set y [expr {$pins_up ? [$box yMax] + 2000 : [$box yMin] - 2000 - [[$register getMaster] getHeight]}]
      if {$holding} {
        $register setPlacementStatus FIRM
        incr moved
        continue
      }
      foreach cell $cells {
        if {[$cell getPlacementStatus] in {LOCKED FIRM COVER}} {
          continue
        }
        $cell setLocation $pin_x $y
        $cell setPlacementStatus PLACED
      }
      set clock_net [[$register findITerm CLK] getNet]
      if {$clock_net ne "NULL"} {
        dict lappend moved_behind [$clock_net getId] [list $pin_x $y]
      }
      incr moved
    }
  }
}
# A clock gate whose registers mostly moved follows them, so that its branch
# of the tree stays short and near the others in latency.
set gates 0
dict for {net_id places} $moved_behind {
  set net [odb::dbNet_getNet $block $net_id]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
    continue
  }
  set gate [$driver getInst]
  if {[$gate findITerm GCLK] eq "NULL" || [llength $places] * 2 < [llength [$net getITerms]] - 1} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  $gate setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
  $gate setPlacementStatus PLACED
  incr gates
}
if {$holding} {
  puts "macro registers: $moved held in place"
} else {
  puts "macro registers: $moved moved to their macro pins, $gates clock gates with them"
}
