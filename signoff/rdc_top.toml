include = "signoff/rdc_top.limits.toml"
design = "designs/rdc_top.json"

[files]
synth = "build/rdc_top/synth.v"
def = "build/rdc_top/final.def"
gds = "build/rdc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rdc_lane"
lef = "build/rdc_lane/rdc_lane.lef"
gds = "build/rdc_lane/final.gds"
lib = { slow = "build/rdc_lane/rdc_lane_slow.lib", typical = "build/rdc_lane/rdc_lane_typical.lib", fast = "build/rdc_lane/rdc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
