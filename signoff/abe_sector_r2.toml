include = "signoff/abe_sector_r2.limits.toml"
design = "designs/abe_sector_r2.json"
patience = 3

[files]
synth = "build/r2/abe_sector/synth/abe_sector.v"
def = "build/r2/abe_sector/results/ihp-sg13g2/abe_sector/eco/6_final.def"
gds = "build/r2/abe_sector/results/ihp-sg13g2/abe_sector/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CLOCK
# The specification's 140 MHz: the constraints take clk_core's functional
# period from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enable is scan_en alone (release 2.1's capture ECO), and the sector has no reset bypass; the pin stays so that the top's wiring is the released one"

[decks]
extra_rules = false
