# INPUTS
proc fail {message} {
  puts "rule report: FAIL, $message"
  exit 2
}

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc optional {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design [required RULE_DESIGN]
set report_file [required RULE_REPORT]
set libraries [required RULE_LIBS]
set lefs [optional RULE_LEFS ""]
set abstracts [optional RULE_ABSTRACTS ""]
set clock_ports [optional RULE_CLOCKS "clk_core clk_cfg"]
set shown [optional RULE_SHOWN 10]

foreach file [concat $design $libraries $lefs $abstracts] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DATABASE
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

# PARTITION ABSTRACTS
# Every macro of an abstract is a partition. Its clock pin leads into the
# partition's own tree, so it never ends a trunk. A saved database may hold
# the abstract already, and then the LEF is not read again.
set partition_masters {}
foreach lef $abstracts {
  set channel [open $lef]
  set text [read $channel]
  close $channel

  set names [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text]
  if {[llength $names] == 0} {
    fail "no MACRO in $lef"
  }

  set loaded 0
  foreach {match name} $names {
    lappend partition_masters $name
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      set loaded 1
    }
  }
  if {!$loaded && $lef ni $lefs} {
    read_lef $lef
  }
}

# NETLIST AND TIMING VIEWS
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
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set metal4_level [$metal4 getRoutingLevel]
set metal5_level [$metal5 getRoutingLevel]

# A cut layer sits half a level above the metal below it.
array set layer_level {}
foreach layer [$tech getLayers] {
  set level 0
  if {[$layer getType] eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } else {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getType] eq "ROUTING"} {
      set level [expr {[$below getRoutingLevel] + 0.5}]
    }
  }
  set layer_level($layer) $level
}

# SHAPES OF A NET
# Each shape is a list of layer, x0, y0, x1 and y1.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set x0 [expr {$x + [$box xMin]}]
    set y0 [expr {$y + [$box yMin]}]
    set x1 [expr {$x + [$box xMax]}]
    set y1 [expr {$y + [$box yMax]}]
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  }
  return $boxes
}

proc wire_shapes {net} {
  set shapes {}

  # routed wire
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
          set layer [$path_shape cget -layer]
          lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # special wires
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes {*}[via_boxes $via $x $y]
      } else {
        set layer [$box getTechLayer]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# MASTER SHAPES
# Pin and obstruction boxes in the master's own coordinates, each ending with
# what the box is.
proc master_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$mterm getName]"]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] obstruction]
  }
  return $boxes
}

# REPORT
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

# CLOCK NETWORK
# Register clock pins come from the timing views. A master on a clock net
# without a view fails the report because its pins cannot be classified.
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

set queue $roots
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
  }
}

# The search stops at registers and partitions.
array set clock_nets {}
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
    set instance [$iterm getInst]
    set master_name [[$instance getMaster] getName]
    if {$master_name in $partition_masters} {
      continue
    }
    if {[llength [register_clock_pins $master_name]] > 0} {
      continue
    }
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# CLOCK TRUNK LAYERS
# Pin access may run on lower layers inside a pin's box grown by three Metal4
# pitches and one Metal4 width. The detailed router lands a via stack on the
# pin and jogs to the third free Metal4 track when the ones above are taken.
if {[$metal4 getPitchX] > 0} {
  set metal4_pitch [$metal4 getPitchX]
} else {
  set metal4_pitch [$metal4 getPitch]
}
set halo [expr {3 * $metal4_pitch + [$metal4 getWidth]}]

proc grown {box} {
  list [expr {[$box xMin] - $::halo}] [expr {[$box yMin] - $::halo}] \
       [expr {[$box xMax] + $::halo}] [expr {[$box yMax] + $::halo}]
}

# Sinks of a clock net and the pin windows around them. The net is a trunk
# when a sink is a partition, an output port or a pin other than a register's
# clock.
proc net_sinks {net} {
  set sinks 0
  set trunk 0
  set windows {}
  foreach iterm [$net getITerms] {
    lappend windows [grown [$iterm getBBox]]
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set master_name [[[$iterm getInst] getMaster] getName]
    if {$master_name in $::partition_masters} {
      set trunk 1
    } elseif {[[$iterm getMTerm] getName] ni [register_clock_pins $master_name]} {
      set trunk 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend windows [grown [$bpin getBBox]]
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
      set trunk 1
    }
  }
  list $sinks $trunk $windows
}

proc inside_window {x0 y0 x1 y1 windows} {
  foreach window $windows {
    lassign $window window_x0 window_y0 window_x1 window_y1
    if {$x0 >= $window_x0 && $y0 >= $window_y0 && $x1 <= $window_x1 && $y1 <= $window_y1} {
      return 1
    }
  }
  return 0
}

proc misplaced_shapes {net shapes windows} {
  set found {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set level $::layer_level($layer)
    if {$level >= $::metal4_level && $level <= $::metal5_level} {
      continue
    }
    if {$level > $::metal5_level} {
      lappend found "[$net getName]: [$layer getName] at [place $x0 $y0]"
    } elseif {![inside_window $x0 $y0 $x1 $y1 $windows]} {
      lappend found "[$net getName]: [$layer getName] at [place $x0 $y0] beyond pin access"
    }
  }
  return $found
}

# Nets are walked in name order, so that two runs print alike.
proc net_order {first second} {
  string compare [$first getName] [$second getName]
}

set trunk_nets 0
set leaf_nets 0
set trunk_shapes 0
set clock_violations {}
foreach net [lsort -command net_order [array names clock_nets]] {
  lassign [net_sinks $net] sinks trunk windows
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
  incr trunk_shapes [llength $shapes]
  lappend clock_violations {*}[misplaced_shapes $net $shapes $windows]
}

set failing_nets {}
foreach violation $clock_violations {
  lappend failing_nets [lindex [split $violation :] 0]
}
set failing_nets [lsort -unique $failing_nets]

line "Clock trunk layers: [llength $clock_violations] violations"
line "  A clock net is any net reached from the clock ports ($clock_ports) through"
line "  cells other than registers and partitions, or marked as a clock. A trunk"
line "  net has at least one sink that is not a register or macro clock pin. Its"
line "  wires and vias lie on Metal4, Via4 and Metal5. Lower shapes are pin access"
line "  when they lie wholly inside a pin of the same net grown by [um $halo] um."
line "  [array size clock_nets] clock nets, $trunk_nets trunk nets with $trunk_shapes shapes, $leaf_nets leaf nets"
line "  [llength $failing_nets] trunk nets with shapes out of place"
listing $clock_violations
line ""

# MASTER CLASSES
# Fill, decap and tap cells count as free space. A core cell with five or
# more signal pins is padded.
array set empty_master {}
array set padded_master {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set empty [$master isFiller]
    foreach pattern {*fill* *decap* *tap*} {
      if {[string match $pattern $name]} {
        set empty 1
      }
    }
    set empty_master($master) $empty

    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set padded_master($master) [expr {[string match CORE* [$master getType]] && $signals >= 5}]
  }
}

# PADDING
if {[llength [$block getRows]] == 0} {
  fail "[$block getName] has no rows"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set row_cells {}
set blockers {}
foreach instance [$block getInsts] {
  if {![$instance isPlaced]} {
    continue
  }
  set master [$instance getMaster]
  if {$empty_master($master)} {
    continue
  }
  set box [$instance getBBox]
  if {[$master isBlock]} {
    lappend blockers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set cell [list [$box xMin] [$box xMax] $padded_master($master) [$instance getName] [$box yMax]]
  dict lappend row_cells [$box yMin] $cell
}

# Space past the end of a row is free when no cell could be placed there, as
# between the core edge and the die edge.
proc space_free {x0 x1 y0 y1 neighbour_x0 neighbour_x1} {
  if {$x0 < [$::die xMin] || $x1 > [$::die xMax]} {
    return 0
  }
  if {$neighbour_x0 ne "" && $neighbour_x0 < $x1 && $neighbour_x1 > $x0} {
    return 0
  }
  foreach blocker $::blockers {
    lassign $blocker blocker_x0 blocker_y0 blocker_x1 blocker_y1
    if {$blocker_x0 < $x1 && $blocker_x1 > $x0 && $blocker_y0 < $y1 && $blocker_y1 > $y0} {
      return 0
    }
  }
  return 1
}

# Extent of the cell at index in a sorted row, empty past either end.
proc neighbour {cells index} {
  if {$index < 0 || $index >= [llength $cells]} {
    return {"" ""}
  }
  lrange [lindex $cells $index] 0 1
}

proc crowded_sides {cells index y} {
  set cell [lindex $cells $index]
  lassign $cell x0 x1
  set y1 [lindex $cell 4]
  lassign [neighbour $cells [expr {$index - 1}]] left_x0 left_x1
  lassign [neighbour $cells [expr {$index + 1}]] right_x0 right_x1
  set sides {}
  if {![space_free [expr {$x0 - $::site_width}] $x0 $y $y1 $left_x0 $left_x1]} {
    lappend sides west
  }
  if {![space_free $x1 [expr {$x1 + $::site_width}] $y $y1 $right_x0 $right_x1]} {
    lappend sides east
  }
  return $sides
}

set padded_cells 0
set padding_violations {}
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x0 x1 padded name
    if {!$padded} {
      continue
    }
    incr padded_cells

    set sides [crowded_sides $cells $i $y]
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
if {[$metal5 getPitchY] > 0} {
  set pitch [$metal5 getPitchY]
} else {
  set pitch [$metal5 getPitch]
}
if {$pitch <= 0} {
  fail "Metal5 has no pitch"
}
set period [expr {5 * $pitch}]
set half_width [expr {[$metal5 getWidth] / 2}]

# Centres of the reserved tracks that a box comes too close to, for tracks
# counted from origin.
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

# NETS
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq $metal5} {
      check_track_shape "net [$net getName]" $x0 $y0 $x1 $y1
    }
  }
}

# PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        check_track_shape "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# METAL5 BOXES BY MASTER AND ORIENTATION
proc oriented_box {orientation width height x0 y0 x1 y1} {
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch $orientation {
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
  lassign $corners first_x first_y second_x second_y
  list [expr {min($first_x, $second_x)}] [expr {min($first_y, $second_y)}] \
       [expr {max($first_x, $second_x)}] [expr {max($first_y, $second_y)}]
}

array set oriented_boxes {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set orientation [$instance getOrient]
  set key "$master,$orientation"
  if {[info exists oriented_boxes($key)]} {
    continue
  }

  set boxes {}
  foreach box [master_boxes $master] {
    lassign $box layer x0 y0 x1 y1 what
    if {$layer eq $metal5} {
      set corners [oriented_box $orientation [$master getWidth] [$master getHeight] $x0 $y0 $x1 $y1]
      lappend boxes [list {*}$corners $what]
    }
  }
  set oriented_boxes($key) $boxes
}

# PLACED MASTERS
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set key "$master,[$instance getOrient]"
  lassign [$instance getLocation] origin_x origin_y
  foreach box $oriented_boxes($key) {
    lassign $box x0 y0 x1 y1 what
    set x0 [expr {$origin_x + $x0}]
    set y0 [expr {$origin_y + $y0}]
    set x1 [expr {$origin_x + $x1}]
    set y1 [expr {$origin_y + $y1}]
    check_track_shape "[$instance getName] [$master getName] $what" $x0 $y0 $x1 $y1
  }
}

# FILL
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[$fill getTechLayer] eq $metal5} {
    check_track_shape fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Routing blockages are never drawn, so they are counted and not checked.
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
# Tracks are counted from the abstract's own lower edge.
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
set total 0
foreach violations [list $clock_violations $padding_violations $track_violations $abstract_violations] {
  incr total [llength $violations]
}
set verdict FAIL
if {$total == 0} {
  set verdict PASS
}
line "Result: $verdict, $total violations"

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel

set summary "rule report [$block getName]: clock trunk [llength $clock_violations]"
append summary ", padding [llength $padding_violations]"
append summary ", reserved tracks [llength $track_violations]"
if {$abstracts ne ""} {
  append summary ", abstracts [llength $abstract_violations]"
}
puts "$summary violations, $verdict ($report_file)"
exit [expr {$total == 0 ? 0 : 1}]
