# Places the top's pins again with the layout's pin script in its south
# placement, on release 2.1's routed top. Only the scan data pins may move,
# which the splice checks on the DEF written here.
read_db $::env(MOVE_DB)

set ::env(SCAN_DATA_PINS) south
source $::env(MOVE_PINS_SCRIPT)

write_db $::env(MOVE_OUTPUT)
write_def $::env(MOVE_DEF)
