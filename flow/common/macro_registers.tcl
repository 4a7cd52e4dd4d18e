# MACRO READ REGISTERS
# A register that captures a macro's output through at most two gates, not
# counting buffers and inverters, is moved with those cells to just outside
# the macro's pin edge in front of the pin. The macro's read takes most of
# the period, so the wire left for the gates and the register must be short;
# the register's own loads can be far.
set block [ord::get_db_block]
set moved 0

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

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![$macro isPlaced]} {
    continue
  }
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] in {MX R180}}]
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    foreach item [register_behind $iterm 2] {
      lassign $item register gates
      set cells [concat $gates [list $register]]
      set y [expr {$pins_up ? [$box yMax] + 2000 : [$box yMin] - 2000 - [[$register getMaster] getHeight]}]
      foreach cell $cells {
        if {[$cell getPlacementStatus] in {LOCKED FIRM COVER}} {
          continue
        }
        $cell setLocation $pin_x $y
        $cell setPlacementStatus PLACED
      }
      incr moved
    }
  }
}
puts "macro registers: $moved moved to their macro pins"
