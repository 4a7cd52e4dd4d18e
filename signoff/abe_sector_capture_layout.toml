# THE SECTOR LAYOUT OF RELEASE 2.1
# Files, frozen start, macros, inserted ports, port budgets, structure and
# decks of the sector with the capture ECO, shared by its sign-off at 140 MHz
# (abe_sector_capture.toml) and at 150 MHz (abe_sector_150_capture.toml).

[files]
synth = "build/capture/synth/sector/abe_sector.v"
def = "build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.def"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.gds"

# CAPTURE ECO
# Metal-only: one pin of the test-enable OR moves from test_mode to the
# scan_en net beside the ports, and only that net and test_mode are routed
# again, on Metal2 and Metal3.
[frozen]
start = "build/abe_sector/results/ihp-sg13g2/abe_sector/ties/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "a metal-only ECO on release 2.0's routed sector: no cell, pin or clock cell changes, and Metal4 and above stay as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enable is scan_en alone, and the sector has no reset bypass; the pin stays for the released abstract and the top's wiring"

# PORT BUDGETS
# The top registers every bus on its side of the edge, so each way gets 2.0 ns
# of the period for the top's register and the wire across the spine.
[[timing.port]]
name = ["hit_*", "trk_*", "slot_*", "scan_in*", "scan_en", "test_mode", "rst_core_n"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["sum_*", "scan_out*"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[decks]
extra_rules = false
