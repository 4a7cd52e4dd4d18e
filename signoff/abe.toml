include = "signoff/abe.limits.toml"
design = "designs/abe.json"
patience = 4

[files]
synth = "build/abe/synth/abe.v"
def = "build/abe/results/ihp-sg13g2/abe/base/6_final.def"
gds = "build/abe/results/ihp-sg13g2/abe/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "abe_sector"
lef = "build/abe_sector/views/abe_sector.lef"
gds = "build/abe_sector/results/ihp-sg13g2/abe_sector/base/6_final.gds"
lib = { slow = "build/abe_sector/views/abe_sector_slow.lib", typical = "build/abe_sector/views/abe_sector_typ.lib", fast = "build/abe_sector/views/abe_sector_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/top/abe.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/abe.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
