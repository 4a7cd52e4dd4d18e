# SECTOR ANTENNAS ON THE ROUTED TOP
# The open tool's check (flow/common/antenna_list.tcl) lists the pins that
# break an antenna rule once the metal inside the sectors' pins is counted.
# Each gets a diode beside it, on the spine side of a sector's pin or to the
# right of a cell, and only those nets are routed again. Up to three rounds.
read_db $::env(ANTENNA_INPUT)
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
  error "antenna: no sg13g2_antennanp in the libraries"
}
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set added 0

proc pin_list {round} {
  set def $::env(ANTENNA_WORK)/antenna_$round.def
  write_def $def
  set ::env(ANTENNA_DEF) $def
  set ::env(ANTENNA_LIST) $::env(ANTENNA_WORK)/antenna_$round.txt
  exec $::env(ANTENNA_CHECKER) -no_splash -exit $::env(COMMON_DIR)/antenna_list.tcl \
    > $::env(ANTENNA_WORK)/antenna_$round.log 2>@1
  set channel [open $::env(ANTENNA_LIST)]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

proc diode_place {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set outline [$inst getBBox]
    set pin [$iterm getBBox]
    set x [$pin xMin]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
      set y [expr {[$outline yMin] - $::gap - [$::diode getHeight]}]
    } else {
      set y [expr {[$outline yMax] + $::gap}]
    }
  } else {
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth]}]
  }
  list $x $y
}

for {set round 1} {$round <= 3} {incr round} {
  set pins [pin_list $round]
  puts "antenna: round $round, [llength $pins] pins break a rule"
  if {[llength $pins] == 0} {
    break
  }

  remove_fillers
  global_route -start_incremental
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "antenna: $pin_name on $net_name is not in the database"
    }
    lassign [diode_place $iterm] x y
    set inst [odb::dbInst_create $block $diode "sector_antenna_eco_[incr added]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  source $::env(RULES_DIR)/padding.tcl
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ANTENNA_WORK)/route_drc_antenna_$round.rpt
  source $::env(RULES_DIR)/padding.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
}
if {$round > 3 && [llength [pin_list 4]] > 0} {
  error "antenna: pins still break a rule after three rounds"
}
puts "antenna: $added diodes added"
write_db $::env(ANTENNA_OUTPUT)
