include = "signoff/colyton_ldc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/colyton_ldc.v"
def = "build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/colyton_ldc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; functional mode holds scan_en and scan_mode low"
