# INPUTS
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "rule report: FAIL, $name is not set"
    exit 2
  }
  return $::env($name)
}

proc fail {message} {
  puts "rule report: FAIL, $message"
  exit 2
}

set design [need RULE_DESIGN]
set report_file [need RULE_REPORT]
set libraries [need RULE_LIBS]
set lefs [expr {[info exists ::env(RULE_LEFS)] ? $::env(RULE_LEFS) : ""}]
set abstracts [expr {[info exists ::env(RULE_ABSTRACTS)] ? $::env(RULE_ABSTRACTS) : ""}]
set clock_ports [expr {[info exists ::env(RULE_CLOCKS)] ? $::env(RULE_CLOCKS) : "clk_core clk_cfg"}]
set shown [expr {[info exists ::env(RULE_SHOWN)] ? $::env(RULE_SHOWN) : 10}]

foreach file [concat $design $libraries $lefs $abstracts] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DATABASE
# Abstract macros are the partitions; a clock pin on one of them leads into the
# partition's own tree, so it never ends a trunk.
set partition_masters {}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {$lefs eq ""} {
    fail "a DEF needs the LEF files in RULE_LEFS"
  }
  foreach lef $lefs {
    read_lef $lef
  }
}
# A saved database may hold the abstracts already.
foreach lef $abstracts {
  set channel [open $lef]
  set names [regexp -all -inline -line {^\s*MACRO\s+(\S+)} [read $channel]]
  close $channel
  set loaded 0
  foreach {match name} $names {
    lappend partition_masters $name
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      set loaded 1
    }
  }
  if {[llength $names] == 0} {
    fail "no MACRO in $lef"
  }
  if {!$loaded && $lef ni $lefs} {
    read_lef $lef
  }
}
if {[file extension $design] ne ".odb"} {
  read_def $design
}
foreach library $libraries {
  read_liberty $library
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no design"
}
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {$value / double($::units)}]
}

proc place {x y} {
  return "([um $x], [um $y])"
}


# LAYERS
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$tech findLayer $name] eq "NULL"} {
    fail "the technology has no $name"
  }
}
set metal4_level [[$tech findLayer Metal4] getRoutingLevel]
set metal5 [$tech findLayer Metal5]
set metal5_level [$metal5 getRoutingLevel]

# Routing level of any layer; a cut layer takes the level of the metal below it.
proc layer_level {layer} {
  if {[$layer getType] eq "ROUTING"} {
    return [$layer getRoutingLevel]
  }
  set below [$layer getLowerLayer]
  if {$below eq "NULL"} {
    return 0
  }
  if {[$below getType] eq "ROUTING"} {
    return [expr {[$below getRoutingLevel] + 0.5}]
  }
  return 0
}

# SHAPES OF A NET
# Every wire segment and every box of every via, as {layer x0 y0 x1 y1}.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend shapes {*}[via_boxes $via $x $y]
        } else {
          lappend shapes [list [$path_shape cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_boxes $via $x $y]
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# MASTER SHAPES
# Pin and obstruction boxes of a master in its own coordinates.
proc master_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$mterm getName]"]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
  }
  return $boxes
}

# Master box into the design by the instance's orientation and placement.
proc place_box {inst x0 y0 x1 y1} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      MX { lappend corners $x [expr {$height - $y}] }
      MY { lappend corners [expr {$width - $x}] $y }
      R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R90 { lappend corners [expr {$height - $y}] $x }
      R270 { lappend corners $y [expr {$width - $x}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
    }
  }
  lassign [$inst getLocation] origin_x origin_y
  lassign $corners ax ay bx by
  return [list [expr {$origin_x + min($ax, $bx)}] [expr {$origin_y + min($ay, $by)}] \
               [expr {$origin_x + max($ax, $bx)}] [expr {$origin_y + max($ay, $by)}]]
}

set report {}
proc line {text} {
  lappend ::report $text
}

proc listing {items} {
  foreach item [lrange $items 0 [expr {$::shown - 1}]] {
    line "  $item"
  }
  if {[llength $items] > $::shown} {
    line "  ... [expr {[llength $items] - $::shown}] more"
  }
}

line "Rule report for [$block getName] from [file tail $design]"
line "Die [um [$die dx]] x [um [$die dy]] um"
line ""

# CLOCK TRUNK LAYERS
# Register clock pins come from the timing views. A master without a view is
# an error when it sits on a clock net, since its pins cannot be classified.
array set register_clocks {}
proc register_clock_pins {master_name} {
  if {[info exists ::register_clocks($master_name)]} {
    return $::register_clocks($master_name)
  }
  set cells [get_lib_cells -quiet */$master_name]
  if {[llength $cells] == 0} {
    fail "no timing view for $master_name on a clock net"
  }
  set pins {}
  foreach port [get_lib_pins -quiet -of_objects [lindex $cells 0]] {
    if {[get_property $port is_register_clock]} {
      lappend pins [get_property $port name]
    }
  }
  set ::register_clocks($master_name) $pins
  return $pins
}

set roots {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend roots [$bterm getNet]
  }
}
if {[llength $roots] == 0} {
  fail "none of the clock ports ($clock_ports) is in [$block getName]"
}

# Clock network: from the ports through every cell that is not a register or
# a partition, plus every net marked as a clock.
array set clock_nets {}
set queue $roots
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists clock_nets($net)]} {
    continue
  }
  set clock_nets($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] in $partition_masters} {
      continue
    }
    if {[llength [register_clock_pins [$master getName]]] > 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# A trunk net has a sink other than a register or macro clock pin. Its wires
# are on Metal4 and Metal5, and lower layers are allowed only as pin access:
# a shape wholly inside the box of one of the net's own pins grown by three
# Metal4 pitches and one Metal4 width. That lets a via stack land on the pin
# and jog to the third free Metal4 track, as the detailed router does when
# the tracks above the pin are taken.
set metal4 [$tech findLayer Metal4]
set metal4_pitch [expr {[$metal4 getPitchX] > 0 ? [$metal4 getPitchX] : [$metal4 getPitch]}]
set halo [expr {3 * $metal4_pitch + [$metal4 getWidth]}]
set trunk_nets 0
set leaf_nets 0
set trunk_shapes 0
set clock_violations {}
foreach net [array names clock_nets] {
  set sinks 0
  set trunk 0
  set windows {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $partition_masters
        || [[$iterm getMTerm] getName] ni [register_clock_pins [$master getName]]} {
      set trunk 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend windows [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      set trunk 1
    }
  }
  if {!$trunk} {
    incr leaf_nets
    continue
  }
  incr trunk_nets
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0 && $sinks > 0} {
    lappend clock_violations "[$net getName]: not routed"
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    incr trunk_shapes
    set level [layer_level $layer]
    if {$level >= $metal4_level && $level <= $metal5_level} {
      continue
    }
    if {$level > $metal5_level} {
      lappend clock_violations "[$net getName]: [$layer getName] at [place $x0 $y0]"
      continue
    }
    set inside 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend clock_violations "[$net getName]: [$layer getName] at [place $x0 $y0] beyond pin access"
    }
  }
}

line "Clock trunk layers: [llength $clock_violations] violations"
line "  A clock net is any net reached from the clock ports ($clock_ports) through"
line "  cells other than registers and partitions, or marked as a clock. A trunk"
line "  net has at least one sink that is not a register or macro clock pin. Its"
line "  wires and vias lie on Metal4, Via4 and Metal5. Lower shapes are pin access"
line "  when they lie wholly inside a pin of the same net grown by [um $halo] um."
set failing_nets [llength [lsort -unique [lmap item $clock_violations {lindex [split $item :] 0}]]]
line "  [array size clock_nets] clock nets, $trunk_nets trunk nets with $trunk_shapes shapes, $leaf_nets leaf nets"
line "  $failing_nets trunk nets with shapes out of place"
listing $clock_violations
line ""

# PADDING
# Fill, decap and tap cells count as free space. A padded cell needs one site
# width of free space on each side, inside the die and clear of every other
# cell and macro. Space beyond the end of a row is free when no cell can be
# placed there, as between the core edge and the die edge.
proc is_empty_master {master} {
  if {[$master isFiller]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *fill* $name] || [string match *decap* $name] || [string match *tap* $name]}]
}

array set padded_master {}
proc is_padded {master} {
  if {![info exists ::padded_master($master)]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set ::padded_master($master) [expr {[string match CORE* [$master getType]] && $signals >= 5}]
  }
  return $::padded_master($master)
}

if {[llength [$block getRows]] == 0} {
  fail "[$block getName] has no rows"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_cells {}
set blockers {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[is_empty_master $master]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [is_padded $master] [$inst getName] [$box yMax]]
}

proc space_free {x0 x1 y0 y1 neighbour_x0 neighbour_x1} {
  if {$x0 < [$::die xMin] || $x1 > [$::die xMax]} {
    return 0
  }
  if {$neighbour_x0 ne "" && $neighbour_x0 < $x1 && $neighbour_x1 > $x0} {
    return 0
  }
  foreach blocker $::blockers {
    lassign $blocker bx0 by0 bx1 by1
    if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
      return 0
    }
  }
  return 1
}

set padded_cells 0
set padding_violations {}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 padded name y1
    if {!$padded} {
      continue
    }
    incr padded_cells
    lassign [expr {$i > 0 ? [lindex $cells [expr {$i - 1}]] : {"" ""}}] left_x0 left_x1
    lassign [expr {$i < $count - 1 ? [lindex $cells [expr {$i + 1}]] : {"" ""}}] right_x0 right_x1
    set sides {}
    if {![space_free [expr {$x0 - $site_width}] $x0 $y $y1 $left_x0 $left_x1]} {
      lappend sides west
    }
    if {![space_free $x1 [expr {$x1 + $site_width}] $y $y1 $right_x0 $right_x1]} {
      lappend sides east
    }
    if {[llength $sides] > 0} {
      lappend padding_violations "$name at [place $x0 $y]: no free site width [join $sides { and }]"
    }
  }
}
if {$padded_cells == 0} {
  fail "no placed cell has five or more signal pins"
}

line "Padding: [llength $padding_violations] violations"
line "  Every placed core cell with five or more signal pins has one site width"
line "  of free space on each side, inside the die and clear of other cells and"
line "  macros. Fill, decap and tap cells count as free space."
line "  $padded_cells padded cells checked"
listing $padding_violations
line ""

# RESERVED TRACKS
# Track k of Metal5 lies at k times the layer pitch from the die's lower edge,
# and every fifth one is reserved. A shape breaches a reserved track when a
# minimum-width wire on the track could not keep the spacing that the layer's
# table asks for next to that shape.
set pitch [$metal5 getPitchY]
if {$pitch <= 0} {
  set pitch [$metal5 getPitch]
}
if {$pitch <= 0} {
  fail "Metal5 has no pitch"
}
set period [expr {5 * $pitch}]
set half_width [expr {[$metal5 getWidth] / 2}]

proc track_breaches {origin x0 y0 x1 y1} {
  set width [expr {max(min($x1 - $x0, $y1 - $y0), [$::metal5 getWidth])}]
  set spacing [$::metal5 getSpacing $width [expr {$x1 - $x0}]]
  set reach [expr {$::half_width + $spacing}]
  set first [expr {int(ceil(($y0 - $origin - $reach) / double($::period)))}]
  set last [expr {int(floor(($y1 - $origin + $reach) / double($::period)))}]
  set tracks {}
  for {set k $first} {$k <= $last} {incr k} {
    set centre [expr {$origin + $k * $::period}]
    if {$y1 > $centre - $reach && $y0 < $centre + $reach} {
      lappend tracks $centre
    }
  }
  return $tracks
}

set track_violations {}
set metal5_shapes 0
proc check_track_shape {what x0 y0 x1 y1} {
  incr ::metal5_shapes
  foreach centre [track_breaches [$::die yMin] $x0 $y0 $x1 $y1] {
    lappend ::track_violations "$what at [place $x0 $y0]-[place $x1 $y1] on the track at [um $centre]"
  }
}

foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq $metal5} {
      check_track_shape "net [$net getName]" $x0 $y0 $x1 $y1
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        check_track_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

array set master_metal5 {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists master_metal5($master)]} {
    set master_metal5($master) {}
    foreach box [master_boxes $master] {
      if {[lindex $box 0] eq $metal5} {
        lappend master_metal5($master) [lrange $box 1 end]
      }
    }
  }
  foreach box $master_metal5($master) {
    lassign $box x0 y0 x1 y1 what
    set placed [place_box $inst $x0 $y0 $x1 $y1]
    check_track_shape "[$inst getName] [$master getName] $what" {*}$placed
  }
}

foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$fill getTechLayer] eq $metal5} {
    check_track_shape fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Routing blockages are never drawn, so they are counted here and not checked.
set keepouts 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
    incr keepouts
  }
}

line "Reserved tracks: [llength $track_violations] violations"
line "  Metal5 tracks lie every [um $pitch] um from the die's lower edge, and every"
line "  fifth one ([um $period] um apart) is reserved. A shape breaches a reserved"
line "  track when its y extent comes closer to the track's centre line than half"
line "  the Metal5 width plus the spacing that the layer's table gives for the"
line "  shape's width and run length. Wires, vias, special wires, pins, fill and"
line "  every placed master's pins and obstructions are checked."
line "  $metal5_shapes Metal5 shapes checked, $keepouts Metal5 routing blockages not counted"
listing $track_violations
line ""

# ABSTRACTS
# An abstract's own lower edge is its die's lower edge.
set abstract_violations {}
set abstract_shapes 0
foreach name $partition_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "abstract $name was not read"
  }
  foreach box [master_boxes $master] {
    lassign $box layer x0 y0 x1 y1 what
    if {$layer ne $metal5} {
      continue
    }
    incr abstract_shapes
    foreach centre [track_breaches 0 $x0 $y0 $x1 $y1] {
      lappend abstract_violations "$name $what at [place $x0 $y0]-[place $x1 $y1] on the track at [um $centre]"
    }
  }
}
if {$abstracts ne ""} {
  line "Reserved tracks in the abstracts: [llength $abstract_violations] violations"
  line "  The same test on every Metal5 pin and obstruction of [join $partition_masters {, }],"
  line "  with tracks counted from the abstract's lower edge."
  line "  $abstract_shapes Metal5 shapes checked"
  listing $abstract_violations
  line ""
}

# RESULT
set total [expr {[llength $clock_violations] + [llength $padding_violations] + [llength $track_violations] + [llength $abstract_violations]}]
line "Result: [expr {$total == 0 ? "PASS" : "FAIL"}], $total violations"

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel

set summary "rule report [$block getName]: clock trunk [llength $clock_violations], padding [llength $padding_violations], reserved tracks [llength $track_violations]"
if {$abstracts ne ""} {
  append summary ", abstracts [llength $abstract_violations]"
}
puts "$summary violations, [expr {$total == 0 ? "PASS" : "FAIL"}] ($report_file)"
exit [expr {$total == 0 ? 0 : 1}]
