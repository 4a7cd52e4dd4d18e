include = ["signoff/abe_sector.limits.toml", "signoff/abe_sector_capture_layout.toml"]
name = "abe_sector-capture"
design = "designs/abe_sector_capture.json"
patience = 3

# CLOCK
# The specification's 140 MHz: the constraints take clk_core's functional period from
# CORE_PERIOD_NS. Shift mode times the scan clock at 50 ns whatever it is.
[[mode]]
name = "func"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/sector/abe_sector.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

# GOALS OF RELEASE 2.0
# At 140 MHz, release 1.2's figures plus 5%: power of the sustained workload
# (7.89 mW) and placed cells (18,721). The 150 MHz run records its power
# beside them.
[[goal]]
figure = "power_mw"
max = 8.3

[[goal]]
figure = "placed_cells"
max = 19650
