include = "signoff/jerome_wfs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/jerome_wfs.v"
def = "build/flow/final.def"
gds = "build/flow/jerome_wfs.gds"

[[mode]]
name = "func"
sdc = ["constraints/jerome_wfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jerome_wfs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"
