include = "signoff/kwdr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/kwdr.v"
odb = "build/final/kwdr.odb"
gds = "build/final/kwdr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/kwdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kwdr_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched by location after it"
