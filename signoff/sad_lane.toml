include = "signoff/sad_lane.limits.toml"
design = "designs/sad_lane.json"

[files]
synth = "build/sad_lane/synth.v"
def = "build/sad_lane/6_final.def"
gds = "build/sad_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sad_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sad_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties the scan outputs low"
