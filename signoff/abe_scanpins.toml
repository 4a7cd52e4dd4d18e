include = ["signoff/abe.limits.toml", "signoff/abe_scanpins_layout.toml"]
name = "abe-scanpins"
design = "designs/abe_capture.json"
patience = 4

# THE SECTOR
# Its power, and the check that it passed, come from its sign-off at the same
# frequency.
[[macro]]
name = "abe_sector"
lef = "build/abe_sector/capture_views/abe_sector.lef"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.gds"
lib = { slow = "build/abe_sector/capture_views/abe_sector_slow.lib", typical = "build/abe_sector/capture_views/abe_sector_typ.lib", fast = "build/abe_sector/capture_views/abe_sector_fast.lib" }
report = "build/signoff/abe_sector-capture/report.json"

# CLOCK
# The specification's 140 MHz: the constraints take clk_core's functional period from
# CORE_PERIOD_NS. Shift mode times both clocks at 50 ns whatever it is.
[[mode]]
name = "func"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

[[mode]]
name = "shift"
sdc = ["flow/top/abe.sdc"]
vars = { CORE_PERIOD_NS = "7.142" }

# GOALS OF RELEASE 2.0
# At 140 MHz, release 1.2's figures plus 5%: power of the sustained workload
# for the whole design (41.19 mW) and the top's own placed cells (15,623).
# The 150 MHz run records its power beside them.
[[goal]]
figure = "power_mw"
max = 43.3

[[goal]]
figure = "placed_cells"
max = 16400
