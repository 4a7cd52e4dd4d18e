# SECTOR CLOCK DELAY
# The tree builder meets each sector's clock pin early enough for the
# sector's latest register, and the top's own registers come later still.
# Buffers at each sector pin move the middle of the sector's clock paths, by
# its view's shortest and longest, to the top registers' mean arrival, so that
# the skew over both levels stays near the sector's own spread. The chain is
# built of plain buffers, and its last one is the size whose estimated delay
# comes nearest.
set sector_lib [lsearch -inline $::env(SLOW_LIB_FILES) *abe_sector*]
set channel [open $sector_lib]
set liberty [read $channel]
close $channel
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[0-9.\]+)," $liberty -> tree_$kind]} {
        error "sector clock delay: no ${kind}_clock_tree_path in $sector_lib"
    }
}
set tree_middle [expr {($tree_min + $tree_max) / 2.0}]

proc pin_arrival {pin} {
    estimate_parasitics -placement
    get_property [get_pins $pin] arrival_max_rise
}

estimate_parasitics -placement
set top_arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend top_arrivals [get_property $pin arrival_max_rise]
    }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sizes {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
foreach sector [$block getInsts] {
    if {[[$sector getMaster] getName] ne "abe_sector"} {
        continue
    }
    set name [$sector getName]
    set clock_pin $name/clk_core
    set start [pin_arrival $clock_pin]
    set target [expr {$top_mean - $tree_middle - $start}]
    set pin [[$sector findITerm clk_core] getBBox]
    set outline [$sector getBBox]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {([$outline yMin] - 6 * $dbu) / double($dbu)}]
    } else {
        set y [expr {([$outline yMax] + 2 * $dbu) / double($dbu)}]
    }
    set shift 0.0
    set count 0
    while {$target - $shift > 0.05 && $count < 6} {
        incr count
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $clock_pin] \
            -location [list [expr {[$pin xMin] / double($dbu)}] $y] \
            -buffer_name ${name}_clock_delay$count -net_name ${name}_clock$count]
        set choices {}
        foreach cell $sizes {
            replace_cell $buffer $cell
            set shift [expr {[pin_arrival $clock_pin] - $start}]
            lappend choices [list [expr {abs($target - $shift)}] $cell $shift]
        }
        lassign [lindex [lsort -real -index 0 $choices] 0] miss cell shift
        replace_cell $buffer $cell
    }
    puts [format "sector clock delay: %s by %d buffers, %.3f ns for %.3f ns" $name $count $shift $target]
}

# CLOCK CELLS
source $::env(RULES_DIR)/clock_cells.tcl

# REPAIR AFTER THE TREE
# The port budgets count from the built tree's mean arrival, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
