# Finds the pins that carry test_mode into test-enable logic alone and the
# scan_en net that each one moves to, and writes them with the pin shapes of
# every net that changes.
read_db $::env(MOVES_DB)
set block [ord::get_db_block]
set max_fanout 8

proc is_clock_gate_enable {iterm} {
  expr {[string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SCE"}
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
  }
  return $pins
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern name} {sg13g2_buf* buffer sg13g2_inv* inverter sg13g2_or2* or} {
    if {[string match $pattern $master]} { return $name }
  }
  return other
}

# TEST-ENABLE CONE
# A net feeds test-enable logic alone when every load is a clock gate's SCE
# or a buffer, inverter or OR whose output does so too.
proc feeds_test_enable_only {net} {
  if {[llength [$net getBTerms]] > 0} { return 0 }
  set pins [loads $net]
  if {[llength $pins] == 0} { return 0 }
  foreach iterm $pins {
    if {[is_clock_gate_enable $iterm]} { continue }
    set inst [$iterm getInst]
    if {[kind $inst] eq "other"} { return 0 }
    set out [output_net $inst]
    if {$out eq "NULL" || ![feeds_test_enable_only $out]} { return 0 }
  }
  return 1
}

# SCAN_EN TREE
# Each net of the tree with its inversion parity from the port.
set scan_en_net [[$block findBTerm scan_en] getNet]
set parity [dict create [$scan_en_net getName] 0]
set queue [list $scan_en_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set cell_kind [kind $inst]
    if {$cell_kind ne "buffer" && $cell_kind ne "inverter"} { continue }
    set out [output_net $inst]
    if {$out eq "NULL" || [dict exists $parity [$out getName]]} { continue }
    set flip [expr {$cell_kind eq "inverter"}]
    dict set parity [$out getName] [expr {[dict get $parity [$net getName]] ^ $flip}]
    lappend queue $out
  }
}

# MOVES
set test_mode_net [[$block findBTerm test_mode] getNet]
set moves {}
set changed [list [$test_mode_net getName]]
foreach iterm [loads $test_mode_net] {
  set inst [$iterm getInst]
  set cell_kind [kind $inst]
  if {$cell_kind eq "other"} { continue }
  set out [output_net $inst]
  if {$out eq "NULL" || ![feeds_test_enable_only $out]} { continue }

  # The OR's own scan_en input comes first, then the tree's nets with room
  # by their distance from the pin, so that the new wire stays short.
  if {$cell_kind ne "or"} {
    error "test_mode reaches test-enable logic through [$inst getName], which has no scan_en input"
  }
  set candidates {}
  foreach other [input_pins $inst] {
    if {$other ne $iterm} { lappend candidates [$other getNet] }
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set ranked {}
  dict for {name flip} $parity {
    set net [$block findNet $name]
    if {$flip != 0 || [llength [$net getBTerms]] > 0} { continue }
    set nearest ""
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend ranked [list $nearest $name]
  }
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend candidates [$block findNet [lindex $entry 1]]
  }
  set target ""
  foreach net $candidates {
    set name [$net getName]
    if {![dict exists $parity $name] || [dict get $parity $name] != 0} { continue }
    if {[llength [loads $net]] + 1 > $max_fanout} {
      puts "candidate $name: [llength [loads $net]] loads, full"
      continue
    }
    set target $net
    break
  }
  if {$target eq ""} {
    error "no scan_en net with room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  lappend moves [list [$inst getName] [[$iterm getMTerm] getName] [$test_mode_net getName] [$target getName]]
  lappend changed [$target getName]
  puts "move [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) from [$test_mode_net getName] to [$target getName], [llength [loads $target]] loads before, driven by [[[driver $target] getInst] getName]"
}
if {[llength $moves] == 0} {
  error "no test_mode pin feeds test-enable logic alone"
}

# PIN SHAPES
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} { continue }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

set out [open $::env(MOVES_FILE) w]
foreach move $moves {
  puts $out "move [join $move]"
}
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    foreach box [iterm_boxes $iterm] {
      puts $out "pin $name $pin_name [join $box]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $name PIN/[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
# The moved pins' shapes, on the net that they join.
foreach move $moves {
  lassign $move inst_name pin_name from to
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  foreach box [iterm_boxes $iterm] {
    puts $out "pin $to $inst_name/$pin_name [join $box]"
  }
}
close $out
