# SECTOR PLACEMENT
# Heights and y offsets stay on the 18.9 um grid (five rows, nine Metal5
# reservation periods), so that mirrored copies keep the row, track and
# reservation grids. x offsets stay on the 0.48 um pitch of the vertical
# layers, so that the sectors' pins sit on the top's tracks. That moves the
# west channel to 20.16 um and leaves the east one at 19.84 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vertical_pitch 0.48
set height_grid 18.9
set column_gap 30.0
set west_channel [expr {ceil(20.0 / $vertical_pitch - 1e-6) * $vertical_pitch}]
set south_channel $height_grid
set spine_height [expr {14 * $height_grid}]

set sectors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "abe_sector"} {
        lappend sectors [$inst getName]
    }
}
if {[lsort $sectors] ne {u_sector0 u_sector1 u_sector2 u_sector3}} {
    error "expected u_sector0 to u_sector3 of abe_sector, found: $sectors"
}
set master [[ord::get_db] findMaster abe_sector]
set sector_width [expr {[$master getWidth] / double($dbu)}]
set sector_height [expr {[$master getHeight] / double($dbu)}]

set west_x $west_channel
set east_x [expr {$west_x + $sector_width + $column_gap}]
set south_y $south_channel
set north_y [expr {$south_y + $sector_height + $spine_height}]

proc on_grid {value grid} {
    expr {abs($value / $grid - round($value / $grid)) < 1e-6}
}
foreach value [list $sector_height $south_y $north_y $spine_height] {
    if {![on_grid $value $height_grid]} {
        error "$value um is off the $height_grid um grid"
    }
}
foreach value [list $west_x $east_x] {
    if {![on_grid $value $vertical_pitch]} {
        error "$value um is off the $vertical_pitch um track pitch"
    }
}

# South row mirrored so that every pin edge faces the spine
set placements [list \
    u_sector0 $west_x $south_y MX \
    u_sector1 $east_x $south_y MX \
    u_sector2 $west_x $north_y R0 \
    u_sector3 $east_x $north_y R0]
foreach {name x y orient} $placements {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
        error "$name landed at [$box xMin] [$box yMin]"
    }
    puts [format "%s %s at %.2f %.2f" $name $orient $x $y]

    # PLACEMENT BLOCKAGE
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer's logic out of the channels around the
# sectors, which carry the south pins' nets to the spine. Buffers and the
# legalizer may still use them.
set spine_bottom [expr {round(($south_y + $sector_height) * $dbu)}]
set spine_top [expr {round($north_y * $dbu)}]
set die [$block getDieArea]
foreach {bottom top} [list [$die yMin] $spine_bottom $spine_top [$die yMax]] {
    set blockage [odb::dbBlockage_create $block [$die xMin] $bottom [$die xMax] $top]
    $blockage setSoft
}

# EDGE SITES
# The first and last site of each row stay empty, because a padded cell there
# would have no free site between it and the die's edge.
set core [$block getCoreArea]
set site_width [expr {round($vertical_pitch * $dbu)}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $site_width}] [$core yMax]
odb::dbBlockage_create $block [expr {[$core xMax] - $site_width}] [$core yMin] [$core xMax] [$core yMax]
