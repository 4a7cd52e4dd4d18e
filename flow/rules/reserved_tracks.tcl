# RESERVED METAL5 TRACKS
# Every fifth Metal5 track of the die's grid (y = 0, 2.1, 4.2 ... um from the
# die's lower edge) is kept free. An obstruction as wide as the layer's wire
# covers each one over the whole die, so the router and the abstract both see
# it. The track on the edge itself is covered too, though no track is drawn
# there.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer Metal5]
set die [$block getDieArea]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
  error "reserved tracks: Metal5 needs one pattern of horizontal tracks"
}
lassign [$grid getGridPatternY 0] origin count step
if {($origin - [$die yMin]) % $step != 0} {
  error "reserved tracks: the Metal5 tracks are off the die's grid"
}
set period [expr {5 * $step}]
set half_width [expr {[$layer getWidth] / 2}]

set reserved 0
for {set track [$die yMin]} {$track <= [$die yMax]} {incr track $period} {
  set bottom [expr {max($track - $half_width, [$die yMin])}]
  set top [expr {min($track + $half_width, [$die yMax])}]
  odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top
  incr reserved
}
puts "reserved tracks: $reserved on Metal5, [expr {$period / double([$block getDbUnitsPerMicron])}] um apart"
