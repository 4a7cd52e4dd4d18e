source $::env(RULES_DIR)/padding.tcl
source $::env(RULES_DIR)/clock_layers.tcl
