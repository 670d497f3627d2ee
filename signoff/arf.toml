include = "signoff/arf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/arf/results/1_synth.v"
odb = "build/flow/arf/results/final.odb"
gds = "build/flow/arf/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so scan_out is tied low in the RTL"
