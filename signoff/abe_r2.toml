include = "signoff/abe_r2.limits.toml"
design = "designs/abe_r2.json"
patience = 4

[files]
synth = "build/r2/abe/synth/abe.v"
def = "build/r2/abe/results/ihp-sg13g2/abe/eco/6_final.def"
gds = "build/r2/abe/results/ihp-sg13g2/abe/eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "abe_sector"
lef = "build/r2/abe_sector/views/abe_sector.lef"
gds = "build/r2/abe_sector/results/ihp-sg13g2/abe_sector/eco/6_final.gds"
lib = { slow = "build/r2/abe_sector/views/abe_sector_slow.lib", typical = "build/r2/abe_sector/views/abe_sector_typ.lib", fast = "build/r2/abe_sector/views/abe_sector_fast.lib" }

# CLOCK
# The specification's 140 MHz: the constraints take clk_core's functional
# period from CORE_PERIOD_NS.
[[mode]]
name = "func"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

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
