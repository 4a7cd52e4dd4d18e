source $::env(TOP_DIR)/floorplan.tcl
source $::env(RULES_DIR)/reserved_tracks.tcl
source $::env(COMMON_DIR)/scan_replace.tcl
source $::env(TOOL_HOOKS_DIR)/top_floorplan.tcl
