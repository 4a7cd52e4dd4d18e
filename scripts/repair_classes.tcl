# SETUP-REPAIR CELLS BY PATH CLASS
# Reads a database (CLASSES_DB) and counts the cells that setup repair
# inserted (rebuffer, split, clone and remap cells) by the class of the paths
# that run through them. From each such cell the netlist is walked back
# through logic to the registers, SRAMs and ports that start its paths, and
# forward to those that end them. The first class that matches, in this
# order, takes the cell:
#   reset         every start is the core reset (its synchronizer or the
#                 rst_core_n port), or every end a register's reset pin
#   scan_en       every start is the scan_en or test_mode port, which
#                 sign-off holds constant in both modes
#   sram_read     some path from an SRAM's read data
#   claim_forward some path into a claim bank's write-data register
#   spine         some path to or from a sector instance (at the top)
#   port          some path from an input port or to an output port
#   other         the rest, counted by the module of the end register
# A cell on a reset or scan path that also carries data counts with the
# data's class.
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

proc all_match {items patterns} {
  if {[llength $items] == 0} {
    return 0
  }
  foreach item $items {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $item]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      return 0
    }
  }
  return 1
}

proc any_match {items pattern} {
  foreach item $items {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}

proc class_of {inst} {
  set starts [walk $inst back]
  set ends [walk $inst forward]
  if {[all_match $starts {*second_stage* port:rst_core_n}] || [all_match $ends {*/RESET_B}]} {
    return reset
  }
  if {[all_match $starts {port:scan_en port:test_mode}]} {
    return scan_en
  }
  if {[any_match $starts *memory*/A_DOUT*]} {
    return sram_read
  }
  if {[any_match $ends *u_claim_bank.memory_data*/D]} {
    return claim_forward
  }
  if {[any_match [concat $starts $ends] u_sector*/*]} {
    return spine
  }
  if {[any_match [concat $starts $ends] port:*]} {
    return port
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
