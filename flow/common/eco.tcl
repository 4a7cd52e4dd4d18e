# ECO ON THE ROUTED DATABASE
# The flow extracts once, at nominal capacitance. The timing views and the
# level above read that extraction scaled as sign-off's corners scale it
# (1.12 at slow, 0.88 at fast), and a slow edge on a long net can lose several
# tenths of a nanosecond to that. This stage times the routed block the same
# way and, where a path still fails, sizes, buffers and pads towards the
# margins, then routes the touched nets again. With nothing failing it writes
# the database unchanged.
# The settings come from the level's make file (ECO_*).
set corners {slow fast}
set capacitance_scale {slow 1.12 fast 0.88}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set rounds $::env(ECO_ROUNDS)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# LIBRARIES AND DESIGN
define_corners {*}$corners
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(CORNERS) $corners
source $::env(COMMON_DIR)/layer_rc.tcl

# EXTRACTION
# One extraction, read once for each corner with its capacitance scaled.
proc extract_corners {tag} {
  set spef $::env(ECO_WORK)/$tag.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach corner $::corners {
    regsub -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text \
      "*C_UNIT [dict get $::capacitance_scale $corner] \\2" scaled
    set channel [open $::env(ECO_WORK)/$tag.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::env(ECO_WORK)/$tag.$corner.spef
  }
}

proc timing_line {tag} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr cells
    }
  }
  note [format "%-8s setup %.3f ns, hold %.3f ns, setup TNS %.3f ns, %d cells without fill" $tag $setup $hold \
    [sta::total_negative_slack -max] $cells]
  list $setup $hold
}

# ELECTRICAL RULES
# With ECO_ELECTRICAL set, pins over the libraries' capacitance or slew
# limits also start a round, since a detour of the router can make a long
# net after the repairs of the flow have run.
proc electrical_count {} {
  if {![info exists ::env(ECO_ELECTRICAL)] || !$::env(ECO_ELECTRICAL)} {
    return 0
  }
  set count [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
  note "electrical: $count pins over the capacitance or slew limits"
  return $count
}

extract_corners before
lassign [timing_line before] setup hold
set electrical [electrical_count]
report_checks -path_delay max -format end -group_path_count 5 > $::env(ECO_WORK)/before_setup.txt
report_checks -path_delay min -format end -group_path_count 5 > $::env(ECO_WORK)/before_hold.txt

# CLOCK CELLS UNDER THE STRAPS
# Repair of the routed clock tree can leave a trunk's pin under a Metal4
# strap, which the trunk then reaches by a Metal3 jog. The cells at such jogs
# are moved clear, as after the tree, and their nets routed again.
source $::env(RULES_DIR)/clock_layers.tcl
source $::env(RULES_DIR)/clock_jogs.tcl
if {[llength $::clock_cells_only] > 0} {
  remove_fillers
  global_route -start_incremental
  source $::env(RULES_DIR)/padding.tcl
  source $::env(RULES_DIR)/clock_cells.tcl
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_WORK)/route_drc_clock_cells.rpt
  source $::env(RULES_DIR)/padding.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  note "clock cells: $::clock_cells_moved moved clear of the Metal4 straps"
  extract_corners clock_cells
  lassign [timing_line "moved"] setup hold
}

# REPAIR ROUNDS
# Cells away from the repair's changes are locked while new and resized cells
# are legalized, so that only the changed places move.
set fill_cells $::env(FILL_CELLS)
for {set round 1} {$round <= $rounds} {incr round} {
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    break
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  remove_fillers
  global_route -start_incremental
  if {$setup < $setup_margin} {
    # Slow edges on long nets are what the slow corner's extra capacitance
    # costs most, so they are buffered first, below the library's limit.
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  } elseif {$electrical > 0} {
    repair_design
  }
  # Hold is repaired only where it is under its margin, since the repair
  # also pads every endpoint that meets hold narrowly, hundreds at the top.
  if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }

  # Cells within one bin of a new or resized cell may move with it; all
  # others are locked.
  set bin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set changed_bins {}
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
      continue
    }
    lassign [$inst getLocation] x y
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        dict set changed_bins [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}] 1
      }
    }
  }
  set locked {}
  foreach inst $unchanged {
    lassign [$inst getLocation] x y
    if {![dict exists $changed_bins [expr {$x / $bin}],[expr {$y / $bin}]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(RULES_DIR)/padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_WORK)/route_drc_$round.rpt
  if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::env(ECO_WORK)/route_drc_${round}_antennas.rpt
  }
  source $::env(RULES_DIR)/padding.tcl
  filler_placement $fill_cells
  global_connect

  extract_corners round$round
  lassign [timing_line "round $round"] setup hold
  set electrical [electrical_count]
}

report_checks -path_delay max -format end -group_path_count 5 > $::env(ECO_WORK)/after_setup.txt
report_checks -path_delay min -format end -group_path_count 5 > $::env(ECO_WORK)/after_hold.txt
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  note "left: setup, hold or an electrical rule fails after $rounds rounds"
} elseif {$setup < $setup_margin || $hold < $hold_margin} {
  note "met, but under the margins ($setup_margin, $hold_margin ns)"
}
close $report
write_db $::env(ECO_OUTPUT)
