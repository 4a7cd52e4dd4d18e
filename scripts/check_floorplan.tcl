# RESULTS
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

# A rule that stops on an error counts as failed.
proc rule {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result 0 $name "could not run: $message"
  }
}

proc um {value} {
  format %.3f [expr {$value / double($::units)}]
}

# DATABASE
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL input: no readable database in CHECK_DB"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
# The product's outline comes in CHECK_OUTLINE as width and height in um.
rule outline {
  lassign $::env(CHECK_OUTLINE) planned_width planned_height
  set width [expr {[$die dx] / double($units)}]
  set height [expr {[$die dy] / double($units)}]
  set exact [expr {abs($width - $planned_width) < 0.001 && abs($height - $planned_height) < 0.001}]
  result $exact outline "die $width x $height um (planned $planned_width x $planned_height um)"
}

# TOP LEVEL
# The hit and track buses sit on the west edge, the results on the east edge
# and every other pin on the south edge, with both clocks on Metal4. The
# sector's own rules follow for CHECK_LEVEL abe_sector.
if {![info exists ::env(CHECK_LEVEL)] || $::env(CHECK_LEVEL) ni {abe abe_sector}} {
  result 0 level "CHECK_LEVEL must be abe or abe_sector"
  puts "$passed passed, $failed failed"
  exit 1
}

if {$::env(CHECK_LEVEL) eq "abe"} {
  rule pin-sides {
    set problems {}
    set sides {west 0 east 0 south 0}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set bpins [$bterm getBPins]
      if {[llength $bpins] == 0} {
        lappend problems "$name unplaced"
        continue
      }
      if {[string match hit_* $name] || [string match trk_* $name]} {
        set side west
      } elseif {[string match res_* $name]} {
        set side east
      } else {
        set side south
      }
      dict incr sides $side
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          switch $side {
            west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
            east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
          }
          if {!$on_edge} {
            lappend problems "$name off the $side edge at [um [$box xMin]] [um [$box yMin]]"
          }
          if {$name in {clk_core clk_cfg} && [[$box getTechLayer] getName] ne "Metal4"} {
            lappend problems "$name not on Metal4"
          }
        }
      }
    }

    set detail "[dict get $sides west] west, [dict get $sides east] east, [dict get $sides south] south, clocks on Metal4"
    if {[llength $problems] > 0} {
      set detail "[llength $problems] problems: [join [lrange $problems 0 9] {; }]"
    }
    result [expr {[llength $problems] == 0 && [dict get $sides south] > 0}] pin-sides $detail
  }

  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# UTILIZATION
# Fill and tap cells are left out, as sign-off counts it.
rule utilization {
  set area 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller] || [string match *tap* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

  set limit 65
  if {[info exists ::env(CHECK_MAX_UTILIZATION)]} {
    set limit $::env(CHECK_MAX_UTILIZATION)
  }
  set detail [format "%.1f%% of the core (at most %s%%)" $percent $limit]
  result [expr {$percent <= $limit}] utilization $detail
}

# MACROS
# The outer row (banks 1 to 3) lies at the north edge in R0 with its pins
# down, and the inner row (hit map and bank 0) faces it in MX.
rule macros {
  set grid [expr {round([$tech getManufacturingGrid])}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set problems {}
  set count 0
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    incr count
    set name [$instance getName]
    set box [$instance getBBox]

    # row and orientation
    set outer [expr {[$box yMax] > [$die yMax] - [$die dy] / 10}]
    set orientation [$instance getOrient]
    if {$outer} {
      set wanted R0
      set pin_edge [$box yMin]
    } else {
      set wanted MX
      set pin_edge [$box yMax]
    }
    if {$orientation ne $wanted} {
      lappend problems "$name is $orientation, not $wanted"
    }
    if {($pin_edge - [$core yMin]) % $row_height != 0} {
      lappend problems "$name has its pin edge off the rows"
    }

    # grid, die and status
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
        || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
      lappend problems "$name leaves the die"
    }
    if {[$instance getPlacementStatus] ni {LOCKED FIRM COVER}} {
      lappend problems "$name is not fixed"
    }
  }
  if {$count != 5} {
    lappend problems "$count macros, not 5"
  }

  set detail "$count in their rows and orientations"
  if {[llength $problems] > 0} {
    set detail [join $problems {; }]
  }
  result [expr {[llength $problems] == 0}] macros $detail
}

# KEEP-OUTS
rule keep-outs {
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend macros [$instance getBBox]
    }
  }

  set overlaps {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock] || ![$instance isPlaced]} {
      continue
    }
    set box [$instance getBBox]
    foreach macro $macros {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
          && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
        lappend overlaps [$instance getName]
      }
    }
  }
  result [expr {[llength $overlaps] == 0}] keep-outs "[llength $overlaps] cells over macros [lrange $overlaps 0 4]"
}

# PINS
rule pins {
  set problems {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend problems "$name unplaced"
      continue
    }
    foreach box [[lindex $bpins 0] getBoxes] {
      if {[$box yMin] != [$die yMin]} {
        lappend problems "$name off the south edge"
      }
      if {$name eq "clk_core" && [[$box getTechLayer] getName] ne "Metal4"} {
        lappend problems "clk_core not on Metal4"
      }
    }
  }

  set detail "all on the south edge, clock on Metal4"
  if {[llength $problems] > 0} {
    set detail [join [lrange $problems 0 9] {; }]
  }
  result [expr {[llength $problems] == 0}] pins $detail
}

# ROUTING LAYERS
rule routing-layers {
  set bottom [$tech findRoutingLayer [$block getMinRoutingLayer]]
  set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
  set signal "[$bottom getName]-[$top getName]"

  set clock unset
  set clock_bottom_level [$block getMinLayerForClock]
  set clock_top_level [$block getMaxLayerForClock]
  if {$clock_bottom_level > 0} {
    set clock_bottom [$tech findRoutingLayer $clock_bottom_level]
    set clock_top [$tech findRoutingLayer $clock_top_level]
    set clock "[$clock_bottom getName]-[$clock_top getName]"
  }

  set as_planned [expr {$signal eq "Metal2-Metal5" && $clock eq "Metal4-Metal5"}]
  result $as_planned routing-layers "signal $signal, clock $clock"
}

# RESERVED TRACKS
# Every fifth Metal5 track from the die's lower edge is covered by an
# obstruction over the whole width, and no supply strap on Metal5 touches one.
rule reserved-tracks {
  set layer [$tech findLayer Metal5]
  set period [expr {round(2.1 * $units)}]  ;# five 0.42 um pitches
  set half_width [expr {[$layer getWidth] / 2}]

  # obstructions
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      dict set covered [expr {([$box yMin] + $half_width) / $period}] 1
    }
  }
  set tracks [expr {[$die yMax] / $period + 1}]
  set problems {}
  if {[dict size $covered] != $tracks} {
    lappend problems "[dict size $covered] of $tracks tracks covered"
  }

  # supply straps
  set straps 0
  foreach net [$block getNets] {
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        incr straps
        set low [expr {([$box yMin] - $half_width) / $period}]
        set high [expr {([$box yMax] + $half_width - 1) / $period}]
        for {set track $low} {$track <= $high} {incr track} {
          set y [expr {$track * $period}]
          if {[$box yMin] < $y + $half_width && [$box yMax] > $y - $half_width} {
            lappend problems "[$net getName] strap at [um [$box yMin]] on the track at [um $y]"
          }
        }
      }
    }
  }

  set detail "$tracks obstructions, $straps Metal5 straps clear"
  if {[llength $problems] > 0} {
    set detail [join [lrange $problems 0 9] {; }]
  }
  result [expr {[llength $problems] == 0}] reserved-tracks $detail
}

# PADDING
# A placed cell with five or more signal pins has one free site on each side.
rule padding {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  set padded 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {![$instance isPlaced] || ![string match CORE* [$master getType]] || [$master isFiller]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    set is_padded [expr {$signals >= 5}]
    incr padded $is_padded
    set box [$instance getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $is_padded [$instance getName]]
  }

  # neighbours in each row
  set breaches {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left_padded left_name
      lassign [lindex $cells $i] right_x0 right_x1 right_padded right_name
      if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width} {
        lappend breaches "$left_name|$right_name"
      }
    }
  }

  set passes [expr {$padded > 0 && [llength $breaches] == 0}]
  result $passes padding "$padded padded cells, [llength $breaches] breaches [lrange $breaches 0 4]"
}

# SCAN CHAINS
# The output net of a cell with one input and one connected output, which
# repair may have put on a chain as a buffer or inverter.
proc pass_through {instance} {
  set inputs 0
  set outputs {}
  foreach pin [$instance getITerms] {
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
    return [lindex $outputs 0]
  }
  return ""
}

# Scan flops whose SCD is on the net, and the nets behind pass-through cells.
proc net_loads {net} {
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set instance [$iterm getInst]
    if {[$instance findITerm SCD] ne "NULL"} {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend flops $instance
      }
      continue
    }
    set output [pass_through $instance]
    if {$output ne ""} {
      lappend nets $output
    }
  }
  list $flops $nets
}

# Scan flops reached from one net through pass-through cells, and whether the
# chain's output port was reached.
proc chain_step {net output_name} {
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
      if {[$bterm getName] eq $output_name} {
        set at_end 1
      }
    }
    lassign [net_loads $net] found next
    lappend flops {*}$found
    lappend queue {*}$next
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
      lassign [chain_step $net "scan_out\[$chain\]"] next at_end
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
  foreach instance [$block getInsts] {
    if {[$instance findITerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
  if {$total != $scan_flops} {
    lappend problems "$total of $scan_flops scan flops on the chains"
  }

  set detail "two chains, $total flops"
  if {[llength $problems] > 0} {
    set detail [join $problems {; }]
  }
  result [expr {[llength $problems] == 0 && $total > 0}] scan-chains $detail
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
