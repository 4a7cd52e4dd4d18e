source $::env(RULES_DIR)/padding.tcl
source $::env(TOP_DIR)/fastroute.tcl
