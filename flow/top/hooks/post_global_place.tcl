source $::env(TOP_DIR)/scan_chains.tcl
