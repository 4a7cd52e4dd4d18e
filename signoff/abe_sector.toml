include = "signoff/abe_sector.limits.toml"
design = "designs/abe_sector.json"
patience = 3

[files]
synth = "build/abe_sector/synth/abe_sector.v"
def = "build/abe_sector/results/ihp-sg13g2/abe_sector/base/6_final.def"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sector/abe_sector.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sector/abe_sector.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
