# TIMING VIEW
# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output. The SDC is read with SECTOR_VIEW and
# TIMING_VIEW set, which leave out the port drivers at either level, so that
# no arc counts a driver twice.
read_db $::env(VIEW_DB)
if {[info exists ::env(VIEW_LIB)]} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  set ::env(SECTOR_VIEW) 1
  set ::env(TIMING_VIEW) 1
  set ::clock_tree_built 1
  read_sdc $::env(SECTOR_SDC)
  set_propagated_clock [all_clocks]
  # The flow extracts once; sign-off's corners scale capacitance by 1.12 at
  # slow and 0.88 at fast, so the view's own copy of the SPEF does too.
  set channel [open $::env(VIEW_SPEF)]
  set spef [read $channel]
  close $channel
  regsub -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $spef "*C_UNIT $::env(VIEW_CAP_SCALE) \\2" spef
  set scaled $::env(VIEW_LIB).spef
  set channel [open $scaled w]
  puts -nonewline $channel $spef
  close $channel
  read_spef $scaled
  file delete $scaled
  set_clock_latency -source 0 [all_clocks]
  write_timing_model $::env(VIEW_LIB)
}

# ABSTRACT
# Metal1 to Metal4 and TopMetal1 are closed over the whole block. Metal5 keeps
# its own shapes, unbloated, and the reserved tracks stay open: the routing
# obstructions that kept the block's router off them are taken out of this
# session before the abstract is written, so that the level above can route
# its timing and slow-control nets across the block on those tracks.
proc obstruction_layers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  set layers {}
  set layer ""
  foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      dict set layers $layer {}
    } elseif {$layer ne "" && [string match "*RECT*" $line]} {
      dict lappend layers $layer $line
    }
  }
  list [string range $text 0 $start] $layers [string range $text $end end]
}

if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reserved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      odb::dbObstruction_destroy $obstruction
      incr reserved
    }
  }
  if {$reserved == 0} {
    error "abstract: no reserved-track obstruction found on Metal5"
  }
  puts "abstract: $reserved reserved tracks left open"
  set closed $::env(VIEW_LEF).closed
  set exact $::env(VIEW_LEF).exact
  write_abstract_lef -bloat_occupied_layers $closed
  write_abstract_lef -bloat_factor 0 $exact
  lassign [obstruction_layers $closed] head layers tail
  lassign [obstruction_layers $exact] - exact_layers -
  dict set layers Metal5 [dict get $exact_layers Metal5]

  # SUPPLY PINS ON THE TOP SUPPLY LAYER
  # The abstract also makes pin shapes of the rails and straps that end on
  # the block's edge. The level above connects only on the top supply layer,
  # so those shapes are kept as obstructions of their own layers.
  set tech [ord::get_db_tech]
  set pins {}
  set pin ""
  set layer ""
  foreach line [split $head "\n"] {
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s+USE\s+(POWER|GROUND)} $line]} {
      dict set pins $pin {}
    } elseif {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
      if {[dict exists $pins $pin]} {
        dict set pins $pin $layer [[$tech findLayer $layer] getRoutingLevel]
      }
    }
  }
  set supply_top {}
  dict for {pin levels} $pins {
    set top_level 0
    dict for {layer level} $levels {
      if {$level > $top_level} {
        set top_level $level
        dict set supply_top $pin $layer
      }
    }
  }
  set kept {}
  set pin ""
  set moved 0
  set move 0
  foreach line [split $head "\n"] {
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
      set move 0
    } elseif {[dict exists $supply_top $pin] && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
      set move [expr {$layer ne [dict get $supply_top $pin]}]
      if {$move} {
        continue
      }
    } elseif {$move && [string match "*RECT*" $line]} {
      dict lappend layers $layer $line
      incr moved
      continue
    } elseif {![regexp {^\s+RECT} $line]} {
      set move 0
    }
    lappend kept $line
  }
  set head [join $kept "\n"]
  puts "abstract: $moved supply pin shapes below the top supply layer kept as obstructions"
  set channel [open $::env(VIEW_LEF) w]
  puts -nonewline $channel "$head  OBS\n"
  dict for {layer rects} $layers {
    puts $channel "    LAYER $layer ;"
    puts $channel [join $rects "\n"]
  }
  puts -nonewline $channel $tail
  close $channel
  file delete $closed $exact
}
