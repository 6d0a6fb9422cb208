# Revision 4: the same lane database signed off at 7.35 ns under the mission's limits.
include = "signoff/rdc_lane.limits.toml"
name = "rdc_lane-rev4"
design = "designs/rdc_lane_rev4.json"

[files]
synth = "build/rev4/rdc_lane/synth.v"
def = "build/rev4/rdc_lane/final.def"
gds = "build/rev4/rdc_lane/final.gds"

# FROZEN
# Compared with release 1.0's routed lane as make rebuilds it.
[frozen]
start = "build/rdc_lane/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision 4 drops into the chip floorplan of release 1.0, so its pins, their order and the outline stay as released; placement, clock tree and routing are its own"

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

# ENVELOPE CORNERS AND REVISIONS 3 AND 4
# The channel cases at the corners of the operating envelope and revision 4's lane runs stand beside the twelve runs of
# the design's bench, which allows no more.
[[extra_bench]]
top = "rdc_tb"
files = ["build/rev4/src/rtl/rdc_top.v", "build/rev4/src/rtl/rdc_sync2.v", "build/rev4/src/rtl/rdc_reset_sync.v", "build/rev4/src/rtl/rdc_afe_port.v", "build/rev4/src/rtl/rdc_sync_detect.v", "build/rev4/src/rtl/rdc_skew.v", "build/rev4/src/rtl/rdc_merge.v", "build/rev4/src/rtl/rdc_out_fifo.v", "build/rev4/src/rtl/rdc_fmt_port.v", "build/rev4/src/rtl/rdc_apb_slave.v", "build/rev4/src/rtl/rdc_bridge_core.v", "build/rev4/src/rtl/rdc_regbus.v", "build/rev4/src/tb/rdc_tb.sv"]
plusargs = ["+test=edge_rate_low", "+test=edge_rate_high", "+test=edge_rate_mixed", "+test=lock_clean", "+test=lock_hover", "+test=lock_corner", "+test=lock_pull", "+test=lock_slip", "+test=level_write"]
