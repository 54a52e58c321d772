include = "signoff/aude_pct.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/aude_pct/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/aude_pct/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/aude_pct/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan and the chains are stitched by placement; the functional mode holds both test inputs low"
