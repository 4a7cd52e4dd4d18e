# EDGES AND SPINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "abe_sector"} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes] != 4} {
    error "place the four sectors before the pins"
}
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set spine_bottom 0.0
set spine_top $die_height
set lowest_sector $die_height
set west_column_end 0.0
set east_column_start $die_width
set east_column_end 0.0
foreach box $boxes {
    set x_min [expr {[$box xMin] / double($dbu)}]
    set x_max [expr {[$box xMax] / double($dbu)}]
    set y_min [expr {[$box yMin] / double($dbu)}]
    set y_max [expr {[$box yMax] / double($dbu)}]
    if {$y_min < $die_height / 2.0} {
        set spine_bottom [expr {max($spine_bottom, $y_max)}]
        set lowest_sector [expr {min($lowest_sector, $y_min)}]
    } else {
        set spine_top [expr {min($spine_top, $y_min)}]
    }
    if {[$box xMin] == $west_edge} {
        set west_column_end [expr {max($west_column_end, $x_max)}]
    } else {
        set east_column_start [expr {min($east_column_start, $x_min)}]
        set east_column_end [expr {max($east_column_end, $x_max)}]
    }
}
set west_edge_x [expr {$west_edge / double($dbu)}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]
set channel_centre [expr {($west_column_end + $east_column_start) / 2.0}]

# TRACK CHOICE
# Horizontal pins keep clear of the rails, whose via stacks to the Metal4
# straps sit on Metal2 and Metal3 at every row. Vertical pins keep clear of
# those straps, which repeat every 48 um at 2.4 and 7.2 um.
set ::horizontal_pitch 0.42
set ::vertical_pitch 0.48
set ::row_height 3.78
set ::strap_pitch 48.0
set ::strap_centres {2.4 7.2}

proc horizontal_tracks {first count step} {
    set tracks {}
    set k [expr {int(ceil($first / $::horizontal_pitch))}]
    while {[llength $tracks] < $count} {
        set y [expr {$k * $::horizontal_pitch}]
        set into_row [expr {fmod($y, $::row_height)}]
        if {$into_row > 0.6 && $into_row < $::row_height - 0.6} {
            lappend tracks $y
            incr k $step
        } else {
            incr k
        }
    }
    return $tracks
}

proc vertical_tracks {first count step} {
    set tracks {}
    set k [expr {int(ceil($first / $::vertical_pitch))}]
    while {[llength $tracks] < $count} {
        set x [expr {$k * $::vertical_pitch}]
        set into_pitch [expr {fmod($x, $::strap_pitch)}]
        set clear 1
        foreach centre $::strap_centres {
            if {abs($into_pitch - $centre) < 1.5} {
                set clear 0
            }
        }
        if {$clear} {
            lappend tracks $x
            incr k $step
        } else {
            incr k
        }
    }
    return $tracks
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc centred_tracks {kind centre count step} {
    set tracks [${kind}_tracks $centre $count $step]
    set span [expr {[lindex $tracks end] - [lindex $tracks 0]}]
    return [${kind}_tracks [expr {$centre - $span / 2.0}] $count $step]
}

proc place_column {names x first step layer} {
    foreach name $names y [horizontal_tracks $first [llength $names] $step] {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

# WEST EDGE
# Hit bus below the spine's centre line, track bus above it
set hit_pins [concat hit_valid hit_sof [bits hit_data 41]]
set track_pins [concat trk_valid trk_sof [bits trk_data 37]]
set edge_step 3
set west_pins [concat $hit_pins $track_pins]
set first [lindex [centred_tracks horizontal $spine_centre [llength $west_pins] $edge_step] 0]
place_column $west_pins 0.0 $first $edge_step Metal3

# EAST EDGE
set result_pins [concat res_valid res_sof [bits res_data 40]]
set first [lindex [centred_tracks horizontal $spine_centre [llength $result_pins] $edge_step] 0]
place_column $result_pins $die_width $first $edge_step Metal3

# SCAN DATA
# SCAN_DATA_PINS, from the top's configuration, places the chains' inputs and
# outputs. south: on the south edge on Metal2, two tracks apart and clear of
# the straps, scan_in at the foot of the west edge channel and scan_out at
# the foot of the east one, from which the chains climb the channels. sides:
# the placement of release 2.0's top, on Metal3 up the west and east edges
# from 3 um above the southern sectors' lower edge, on which the scan pin ECO
# (eco/scanpins) moves them to the south placement.
proc place_foot {names low high} {
    set tracks [vertical_tracks [expr {$low + 2.0}] [llength $names] 2]
    if {[lindex $tracks end] > $high - 2.0} {
        error "[llength $names] pins do not fit in the channel from $low to $high um"
    }
    foreach name $names x $tracks {
        place_pin -pin_name $name -layer Metal2 -location [list $x 0.0] -force_to_die_boundary
    }
}

switch -- $::env(SCAN_DATA_PINS) {
    south {
        place_foot [bits scan_in 9] 0.0 $west_edge_x
        place_foot [bits scan_out 9] $east_column_end $die_width
    }
    sides {
        set scan_first [expr {$lowest_sector + 3.0}]
        place_column [bits scan_in 9] 0.0 $scan_first $edge_step Metal3
        place_column [bits scan_out 9] $die_width $scan_first $edge_step Metal3
    }
    default {
        error "SCAN_DATA_PINS is $::env(SCAN_DATA_PINS), not south or sides"
    }
}

# SOUTH EDGE
# Clocks sit in the central channel on Metal4, with resets and test controls
# beside them. The register port's inputs spread west and its outputs east,
# alternating Metal2 and Metal4.
set south_step 7
set centre_pins {rst_core_n scan_en clk_core clk_cfg test_mode rst_cfg_n}
set request_pins [concat cfg_req cfg_we [bits cfg_addr 16] [bits cfg_wdata 32]]
set reply_pins [concat cfg_ack [bits cfg_rdata 32]]
set south_pins [concat [lreverse $request_pins] $centre_pins $reply_pins]
set tracks [vertical_tracks [expr {$channel_centre - 400.0}] 240 $south_step]
set nearest [lindex [lsort -real -index 1 [lmap x $tracks {list $x [expr {abs($x - $channel_centre)}]}]] 0 0]
set first [expr {[lsearch -exact -real $tracks $nearest] - [lsearch $south_pins clk_core]}]
set layers {Metal2 Metal4}
set index 0
foreach name $south_pins x [lrange $tracks $first [expr {$first + [llength $south_pins] - 1}]] {
    set layer [lindex $layers [expr {$index % 2}]]
    if {$name in {clk_core clk_cfg}} {
        set layer Metal4
    }
    place_pin -pin_name $name -layer $layer -location [list $x 0.0] -force_to_die_boundary
    incr index
}
