# SHARED TIE CELLS ON THE SRAM TEST PINS
# The flow gave every tied SRAM pin a tie cell of its own. Here the pins of
# one SRAM and one constant share a tie cell in groups of up to
# TIE_GROUP_SIZE neighbours within TIE_GROUP_SPAN um along the pin edge,
# under the library's fanout limit of 8. The tie cell nearest each group's
# middle stays, the others are removed, and the changed nets are routed
# again. Nothing else is edited.
set group_size $::env(TIE_GROUP_SIZE)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# LIBRARIES AND DESIGN
define_corners slow fast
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
set ::env(CORNERS) {slow fast}
source $::env(COMMON_DIR)/layer_rc.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set span [expr {round($::env(TIE_GROUP_SPAN) * $units)}]

proc cell_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr cells
    }
  }
  return $cells
}

# One extraction, read for each corner with sign-off's capacitance scale.
proc timing_line {tag} {
  set spef $::env(ECO_WORK)/$tag.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text "*C_UNIT $scale \\2" scaled
    set channel [open $::env(ECO_WORK)/$tag.$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $::env(ECO_WORK)/$tag.$corner.spef
  }
  note [format "%-6s setup %.3f ns, hold %.3f ns, %d cells without fill" $tag \
    [sta::worst_slack -max] [sta::worst_slack -min] [cell_count]]
}

timing_line before

# TIE GROUPS
# A tie cell joins a group when its net has exactly one load and that load is
# an SRAM data or control pin. Groups are keyed by SRAM and tie cell type, in
# pin order.
set groups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]

  # The tied BIST clock pins keep their own tie cells. They are clock pins
  # in the SRAM's Liberty, so they belong to the released clock tree.
  if {[string match *CLK [[$load getMTerm] getName]]} {
    continue
  }
  lassign [$load getAvgXY] - x y
  dict lappend groups "[[$load getInst] getName] $master" [list $x $inst $load]
}

# SHARING
set removed_cells {}
set kept_nets {}
set pins_moved 0
dict for {key members} $groups {
  set members [lsort -integer -index 0 $members]
  set chunks {}
  set chunk {}
  foreach member $members {
    if {[llength $chunk] == $group_size || ([llength $chunk] > 0 && [lindex $member 0] - [lindex $chunk 0 0] > $span)} {
      lappend chunks $chunk
      set chunk {}
    }
    lappend chunk $member
  }
  lappend chunks $chunk
  foreach chunk $chunks {
    if {[llength $chunk] < 2} {
      continue
    }
    set middle [expr {([lindex $chunk 0 0] + [lindex $chunk end 0]) / 2}]
    set keep [lindex $chunk 0]
    foreach member $chunk {
      lassign [[lindex $member 1] getLocation] x -
      lassign [[lindex $keep 1] getLocation] keep_x -
      if {abs($x - $middle) < abs($keep_x - $middle)} {
        set keep $member
      }
    }
    set keep_net [[lindex $keep 2] getNet]
    lappend kept_nets $keep_net
    foreach member $chunk {
      if {$member eq $keep} {
        continue
      }
      lassign $member - tie load
      lappend removed_cells [list $tie [$load getNet]]
      $load disconnect
      $load connect $keep_net
      incr pins_moved
    }
  }
}
note "ties: [dict size $groups] groups of SRAM pins, $pins_moved pins moved to a shared tie cell, [llength $removed_cells] tie cells removed"
if {[llength $removed_cells] == 0} {
  error "ties: no tie cell to share"
}

# ROUTING
# The removed cells and their nets go, and the shared nets lose their wires,
# so that the router connects each group again.
remove_fillers
global_route -start_incremental
foreach removed $removed_cells {
  lassign $removed tie net
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
foreach net $kept_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_WORK)/route_drc.rpt
set antennas [check_antennas]
note "antenna violations after routing: $antennas"
source $::env(RULES_DIR)/padding.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

timing_line after
close $report
write_db $::env(ECO_OUTPUT)
