include = "signoff/pim.limits.toml"
design = "design.json"

[files]
synth = "build/pim/base/results/ihp-sg13g2/pim/base/1_2_yosys.v"
odb = "build/pim/base/results/ihp-sg13g2/pim/base/6_final.odb"
gds = "build/pim/base/results/ihp-sg13g2/pim/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports with outputs tied low"
