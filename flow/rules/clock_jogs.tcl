# CLOCK TRUNK JOGS
# Finds the trunk nets (::clock_trunks) with a wire or via below Metal4 that
# is not pin access, as the rule report counts it: not wholly inside one of
# the net's pins grown by three Metal4 pitches and one Metal4 width. The
# clock cell whose pin lies nearest to each such shape goes on
# ::clock_cells_only, for clock_cells.tcl to move.
set block [ord::get_db_block]
set metal4 [[ord::get_db_tech] findLayer Metal4]
set pitch [expr {[$metal4 getPitchX] > 0 ? [$metal4 getPitchX] : [$metal4 getPitch]}]
set halo [expr {3 * $pitch + [$metal4 getWidth]}]
set high_layers {Metal4 Metal5 TopMetal1 TopMetal2}

set ::clock_cells_only {}
set jog_nets 0
foreach name $::clock_trunks {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm [$iterm getBBox]
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set jogged 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer in $high_layers} {
      continue
    }
    set nearest ""
    set nearest_distance -1
    set access 0
    foreach {iterm box} $pins {
      if {[$shape xMin] >= [$box xMin] - $halo && [$shape xMax] <= [$box xMax] + $halo
          && [$shape yMin] >= [$box yMin] - $halo && [$shape yMax] <= [$box yMax] + $halo} {
        set access 1
        break
      }
      set dx [expr {max(0, max([$box xMin] - [$shape xMax], [$shape xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$shape yMax], [$shape yMin] - [$box yMax]))}]
      if {$nearest_distance < 0 || $dx + $dy < $nearest_distance} {
        set nearest_distance [expr {$dx + $dy}]
        set nearest [[$iterm getInst] getName]
      }
    }
    if {!$access && $nearest ne ""} {
      set jogged 1
      lappend ::clock_cells_only $nearest
    }
  }
  incr jog_nets $jogged
}
set ::clock_cells_only [lsort -unique $::clock_cells_only]
puts "clock jogs: $jog_nets trunk nets with shapes below Metal4 beyond pin access, cells [join $::clock_cells_only { }]"
