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

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "FAIL input: no readable database in CHECK_DB"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# LEGAL PLACEMENT
# check_placement raises an error on any overlap, off-row or off-site cell.
rule placement {
  check_placement -verbose
  result 1 placement "[llength [$block getInsts]] instances legal"
}

# MACROS
# Every macro is placed, lies inside the die and overlaps no other macro.
rule macros {
  set core [$block getDieArea]
  set boxes {}
  set bad {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend bad "[$inst getName] unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName] outside the die"
    }
    foreach other $boxes {
      lassign $other name xmin ymin xmax ymax
      if {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin} {
        lappend bad "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] == 0} {
    lappend bad "no macro found"
  }
  result [expr {[llength $bad] == 0}] macros "[llength $boxes] macros [join [lrange $bad 0 4] {, }]"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net
# passes the grid check.
rule supply-pins {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  result [expr {[llength $open] == 0}] supply-pins "[llength $open] unconnected [join [lrange $open 0 4] {, }]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  rule grid/$name {
    check_power_grid -net $name
    result 1 grid/$name "connected"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
