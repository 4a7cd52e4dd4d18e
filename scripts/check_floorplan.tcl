set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc rule {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

proc um {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL input: no readable database in CHECK_DB"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
rule outline {
  set width [expr {[$die dx] / double($units)}]
  set height [expr {[$die dy] / double($units)}]
  result [expr {abs($width - 1410) < 0.001 && abs($height - 812.7) < 0.001}] outline "die $width x $height um"
}

# UTILIZATION
# Cells and macros over the core, as sign-off counts it; fill and taps aside.
rule utilization {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *tap* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  set most [expr {[info exists ::env(CHECK_MAX_UTILIZATION)] ? $::env(CHECK_MAX_UTILIZATION) : 65}]
  result [expr {$percent <= $most}] utilization [format "%.1f%% of the core (at most %s%%)" $percent $most]
}

# MACROS
# The outer row (banks 1 to 3) is at the north edge in R0, pins down; the
# inner row (hit map, bank 0) faces it in MX. All lie inside the die, on the
# manufacturing grid, with their pin edges on row boundaries.
rule macros {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set problems {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    set outer [expr {[$box yMax] > [$die yMax] - [$die dy] / 10}]
    set orient [$inst getOrient]
    set want [expr {$outer ? "R0" : "MX"}]
    if {$orient ne $want} {
      lappend problems "$name is $orient, not $want"
    }
    set pin_edge [expr {$outer ? [$box yMin] : [$box yMax]}]
    if {($pin_edge - [$core yMin]) % $row_height != 0} {
      lappend problems "$name has its pin edge off the rows"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      lappend problems "$name leaves the die"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend problems "$name is not fixed"
    }
  }
  if {$count != 5} {
    lappend problems "$count macros, not 5"
  }
  result [expr {[llength $problems] == 0}] macros [expr {[llength $problems] ? [join $problems {; }] : "$count in their rows and orientations"}]
}

# KEEP-OUTS
# No standard cell overlaps a macro.
rule keep-outs {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set overlaps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        lappend overlaps [$inst getName]
      }
    }
  }
  result [expr {[llength $overlaps] == 0}] keep-outs "[llength $overlaps] cells over macros [lrange $overlaps 0 4]"
}

# PINS
# Every signal pin is on the south edge; the clock pin is on Metal4.
rule pins {
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend problems "[$bterm getName] unplaced"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend problems "[$bterm getName] off the south edge"
      }
      if {[$bterm getName] eq "clk_core" && [[$box getTechLayer] getName] ne "Metal4"} {
        lappend problems "clk_core not on Metal4"
      }
    }
  }
  result [expr {[llength $problems] == 0}] pins [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "all on the south edge, clock on Metal4"}]
}

# ROUTING LAYERS
rule routing-layers {
  set tech [ord::get_db_tech]
  set signal "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
  set clock_min [$block getMinLayerForClock]
  set clock_max [$block getMaxLayerForClock]
  set clock [expr {$clock_min > 0 ? "[[$tech findRoutingLayer $clock_min] getName]-[[$tech findRoutingLayer $clock_max] getName]" : "unset"}]
  result [expr {$signal eq "Metal2-Metal5" && $clock eq "Metal4-Metal5"}] routing-layers "signal $signal, clock $clock"
}

# RESERVED TRACKS
# Every fifth Metal5 track from the die's lower edge has an obstruction over
# the whole width, and no supply or signal shape on Metal5 touches one.
rule reserved-tracks {
  set layer [[ord::get_db_tech] findLayer Metal5]
  set period [expr {round(2.1 * $units)}]
  set half [expr {[$layer getWidth] / 2}]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      dict set covered [expr {([$box yMin] + $half) / $period}] 1
    }
  }
  set expected [expr {[$die yMax] / $period + 1}]
  set problems {}
  if {[dict size $covered] != $expected} {
    lappend problems "[dict size $covered] of $expected tracks covered"
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        incr shapes
        set low [expr {([$box yMin] - $half) / $period}]
        set high [expr {([$box yMax] + $half - 1) / $period}]
        for {set track $low} {$track <= $high} {incr track} {
          set y [expr {$track * $period}]
          if {[$box yMin] < $y + $half && [$box yMax] > $y - $half} {
            lappend problems "[$net getName] strap at [um [$box yMin]] on the track at [um $y]"
          }
        }
      }
    }
  }
  result [expr {[llength $problems] == 0}] reserved-tracks [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "$expected obstructions, $shapes Metal5 straps clear"}]
}

# PADDING
# A placed cell with five or more signal pins has one free site on each side.
rule padding {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || ![string match CORE* [$master getType]] || [$master isFiller]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
    incr padded [expr {$signals >= 5}]
  }
  set breaches {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
      lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
      if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site} {
        lappend breaches "$left_name|$right_name"
      }
    }
  }
  result [expr {$padded > 0 && [llength $breaches] == 0}] padding "$padded padded cells, [llength $breaches] breaches [lrange $breaches 0 4]"
}

# SCAN CHAINS
# Each scan input reaches its scan output through scan flops; buffers and
# inverters that repair put on the way are passed through.
proc chain_step {block net out_name} {
  set flops {}
  set at_end 0
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_name} {
        set at_end 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm SCD] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops $inst
        }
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
        } elseif {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend queue [lindex $outputs 0]
      }
    }
  }
  list $flops $at_end
}

rule scan-chains {
  set problems {}
  set total 0
  foreach chain {0 1} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      lassign [chain_step $block $net "scan_out\[$chain\]"] next at_end
      if {[llength $next] == 0 && $at_end} {
        break
      }
      if {[llength $next] != 1} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      incr length
      set net [[[lindex $next 0] findITerm Q] getNet]
      if {$net eq "NULL" || $length > 100000} {
        lappend problems "chain $chain ends in a flop without an output"
        break
      }
    }
    incr total $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    lappend problems "$total of $scan_flops scan flops on the chains"
  }
  result [expr {[llength $problems] == 0 && $total > 0}] scan-chains [expr {[llength $problems] ? [join $problems {; }] : "two chains, $total flops"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
