source $::env(RULES_DIR)/padding.tcl
source $::env(SECTOR_DIR)/fastroute.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
