# CLOCK CELLS
source $::env(RULES_DIR)/clock_cells.tcl

# REPAIR AFTER THE TREE
# The port budgets count from the built tree's mean arrival, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SECTOR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
