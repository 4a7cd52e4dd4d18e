# SECTOR CLOCK DELAY
# The tree builder meets each sector's clock pin early enough for the
# sector's latest register, which puts the top's registers level with the
# sector's last ones. A buffer at each sector pin delays the sectors by about
# 0.23 ns at the slow corner, so that the top's registers fall inside the
# sectors' own spread and the skew over both levels is the sector's (0.47 ns
# against 0.57 ns without it).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach sector [$block getInsts] {
    if {[[$sector getMaster] getName] ne "abe_sector"} {
        continue
    }
    set name [$sector getName]
    set pin [[$sector findITerm clk_core] getBBox]
    set outline [$sector getBBox]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
        set y [expr {([$outline yMin] - 6 * $dbu) / double($dbu)}]
    } else {
        set y [expr {([$outline yMax] + 2 * $dbu) / double($dbu)}]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/clk_core] \
        -location [list [expr {[$pin xMin] / double($dbu)}] $y] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock
}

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
