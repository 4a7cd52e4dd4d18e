# THE DELIVERED SECTOR LAYOUT
# Files, frozen start, macros, inserted ports, port budgets and decks of the
# sector with the tie sharing ECO, shared by its sign-off at 140 MHz
# (abe_sector_ties.toml) and at 150 MHz (abe_sector_150_ties.toml), which
# judge one layout.

[files]
synth = "build/abe_sector/synth/abe_sector.v"
def = "build/abe_sector/results/ihp-sg13g2/abe_sector/ties/6_final.def"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/ties/6_final.gds"

# TIE SHARING ECO
# Everything but the tie cells on the SRAMs' test pins and their wires stays
# as released.
[frozen]
start = "build/abe_sector/results/ihp-sg13g2/abe_sector/eco/6_final.def"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "the ECO removes tie cells and reroutes their nets, and changes no logic, pin, outline or clock cell"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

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
