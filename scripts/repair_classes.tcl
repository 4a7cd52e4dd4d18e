# SETUP-REPAIR CELLS BY PATH CLASS
# Reads a database (CLASSES_DB) and counts the cells that setup repair
# inserted (rebuffer, split, clone and remap cells) by the class of the paths
# that run through them. From each such cell the netlist is walked back
# through logic to the registers, SRAMs and ports that start its paths, and
# forward to those that end them. The first class that matches, in this
# order, takes the cell:
#   reset         a path from the core reset (its synchronizer or the
#                 rst_core_n port) or into a register's reset pin
#   scan_en       a path from the scan_en port, which sign-off times only in
#                 shift mode
#   sram_read     a path from an SRAM's read data
#   claim_forward a path into a claim bank's write-data register
#   spine         a path to or from a sector instance (at the top)
#   port          a path from an input port or to an output port
#   other         the rest, counted by the module of the end register
# Writes CLASSES_REPORT.
foreach name {CLASSES_DB CLASSES_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "repair classes: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(CLASSES_DB)
set block [ord::get_db_block]
set ::depth_limit 40

proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match sg13g2_sdf* $name] || [string match sg13g2_df* $name]
                || [string match sg13g2_dl* $name] || [string match *slgcp* $name]
                || [string match *lgcp* $name] || [string match RM_IHPSG13* $name]}]
}

# Walk from an instance through logic; collect boundary pins (inst/pin) or
# ports (bterm names) met. direction is "back" or "forward".
proc walk {start direction} {
  set found {}
  set seen [dict create [$start getName] 1]
  set frontier [list $start]
  for {set level 0} {$level < $::depth_limit && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "back" && ![$iterm isInputSignal]} {
          continue
        }
        if {$direction eq "forward" && ![$iterm isOutputSignal]} {
          continue
        }
        foreach bterm [$net getBTerms] {
          lappend found "port:[$bterm getName]"
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {$direction eq "back" && ![$other isOutputSignal]} {
            continue
          }
          if {$direction eq "forward" && ![$other isInputSignal]} {
            continue
          }
          set name [$other_inst getName]
          if {[is_boundary $other_inst]} {
            lappend found "$name/[[$other getMTerm] getName]"
          } elseif {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend next $other_inst
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc class_of {inst} {
  set starts [walk $inst back]
  set ends [walk $inst forward]
  foreach item $starts {
    if {[string match *second_stage* $item] || $item eq "port:rst_core_n"} {
      return reset
    }
  }
  foreach item $ends {
    if {[string match */RESET_B $item]} {
      return reset
    }
  }
  if {[lsearch -exact $starts port:scan_en] >= 0} {
    return scan_en
  }
  foreach item $starts {
    if {[string match *memory*/A_DOUT* $item] || [string match *u_memory/A_DOUT* $item]} {
      return sram_read
    }
  }
  foreach item $ends {
    if {[string match *u_claim_bank.memory_data*/D $item]} {
      return claim_forward
    }
  }
  foreach item [concat $starts $ends] {
    if {[string match u_sector*/* $item]} {
      return spine
    }
  }
  foreach item [concat $starts $ends] {
    if {[string match port:* $item]} {
      return port
    }
  }
  set module other
  foreach item $ends {
    if {[regexp {(u_\w+)} [string map {\\ {}} $item] -> module]} {
      break
    }
  }
  return "other:$module"
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|split|clone|remap)} $name]} {
    continue
  }
  incr total
  dict incr counts [class_of $inst]
}
set channel [open $::env(CLASSES_REPORT) w]
puts $channel "setup-repair cells of [file tail $::env(CLASSES_DB)] by path class: $total in all"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "  %-28s %6d" $class $count]
}
close $channel
puts "repair classes: $total cells, report in $::env(CLASSES_REPORT)"
