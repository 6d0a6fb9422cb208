include = "signoff/rdc_lane.limits.toml"
design = "designs/rdc_lane.json"

[files]
synth = "build/rdc_lane/synth.v"
def = "build/rdc_lane/final.def"
gds = "build/rdc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORT BUDGETS
# Every signal between the levels is registered on both sides, so each side of a boundary gets 40% of the period.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["rb_addr[0]", "rb_addr[1]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "registers are whole 32-bit words at word addresses, so the byte offset's two low bits are not decoded, and no lane register is wider than 24 bits"
