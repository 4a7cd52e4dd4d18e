# THE TOP LAYOUT OF THE SCAN PIN ECO
# Files, frozen start, the kit's macros, inserted ports, port budgets,
# structure and crossings of the top with the scan pin ECO on release 2.1's,
# shared by its sign-off at 140 MHz (abe_scanpins.toml) and at 150 MHz
# (abe_150_scanpins.toml). Each names the capture ECO's sector sign-off of
# its own frequency.

[files]
synth = "build/capture/synth/top/abe.v"
def = "build/abe/results/ihp-sg13g2/abe/scanpins/6_final.def"
gds = "build/abe/results/ihp-sg13g2/abe/scanpins/6_final.gds"

# SCAN PIN ECO
# Metal-only: the 18 scan data pins move to the south edge on Metal2, and
# their nets alone are routed again, from the new pins into their released
# wiring up the edge channels. The ECO's splice fails if any other pin
# changes.
[frozen]
start = "build/abe/results/ihp-sg13g2/abe/capture/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
except = ["scan_in*", "scan_out*"]
reason = "a metal-only ECO on release 2.1's routed top: no cell or clock cell changes, only the scan data pins move, and Metal4 and above stay as released on every net but the scan data pins' own, which are routed to the new pins"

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

[decks]
extra_rules = false

# PORT BUDGETS
# Scan data pins are timed like the buses of their clock, in both modes.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets on the buses and the register port.
[[timing.port]]
name = ["hit_*", "trk_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has these bits: BANDS holds [3:0] and [11:8], and a write to a counter clears it whatever its data"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_regs.acknowledge"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.first_stage", "u_cfg_reset.second_stage"]
modes = ["func"]
reason = "the register-port reset, asserted at once and released through a two-flop synchronizer in clk_cfg"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset, asserted at once and released through a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_cfg_port.u_core_ready.first_stage"]
reason = "the core reset as a level in clk_cfg, through a two-flop synchronizer, which holds back the register port's capture while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_address", "u_cfg_port.request_write", "u_cfg_port.request_data"]
reason = "address, write enable and data are held while the request level is high, and the core reads them only after that level has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "the core holds the read data while its acknowledge level is high, and the register port captures it only after that level has passed its synchronizer"
