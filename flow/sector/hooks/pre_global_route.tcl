source $::env(RULES_DIR)/padding.tcl
source $::env(SECTOR_DIR)/fastroute.tcl
