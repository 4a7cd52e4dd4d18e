include = ["signoff/abe_150.limits.toml", "signoff/abe_scanpins_layout.toml"]
name = "abe_150-scanpins"
design = "designs/abe_150_capture.json"
patience = 4

# THE SECTOR
# Its power, and the check that it passed, come from its sign-off at the same
# frequency.
[[macro]]
name = "abe_sector"
lef = "build/abe_sector/capture_views/abe_sector.lef"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.gds"
lib = { slow = "build/abe_sector/capture_views/abe_sector_slow.lib", typical = "build/abe_sector/capture_views/abe_sector_typ.lib", fast = "build/abe_sector/capture_views/abe_sector_fast.lib" }
report = "build/signoff/abe_sector_150-capture/report.json"

# CLOCK
# The 150 MHz grade: the constraints take clk_core's functional period from
# CORE_PERIOD_NS. Shift mode times both clocks at 50 ns whatever it is.
[[mode]]
name = "func"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }
