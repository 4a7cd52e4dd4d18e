source $::env(RULES_DIR)/reserved_tracks.tcl
source $::env(COMMON_DIR)/scan_replace.tcl
