include = "signoff/foyle_det.limits.toml"
design = "design.json"

[files]
synth = "build/foyle_det/base/results/1_synth.v"
odb = "build/foyle_det/base/results/6_final.odb"
gds = "build/foyle_det/base/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/foyle_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foyle_det_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"
