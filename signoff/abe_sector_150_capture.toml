include = ["signoff/abe_sector_150.limits.toml", "signoff/abe_sector_capture_layout.toml"]
name = "abe_sector_150-capture"
design = "designs/abe_sector_150_capture.json"
patience = 3

# CLOCK
# The 150 MHz grade: the constraints take clk_core's functional period from
# CORE_PERIOD_NS. Shift mode times the scan clock at 50 ns whatever it is.
[[mode]]
name = "func"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }
