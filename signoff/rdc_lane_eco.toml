# ECO 1 of release 1.0: the lane's routed database with the read-to-clear aliases patched in.
include = "signoff/rdc_lane.limits.toml"
name = "rdc_lane-eco1"
design = "designs/rdc_lane_eco.json"

[files]
synth = "build/eco/rdc_lane/synth.v"
def = "build/eco/rdc_lane/final.def"
gds = "build/eco/rdc_lane/final.gds"

# FROZEN
# Compared with release 1.0's routed lane as make rebuilds it.
[frozen]
start = "build/rdc_lane/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes only the event counters' next state and the register block's read data; the lane's ports, outline and clock tree stay as released"

# ECO TARGETS
# From the changed cones, before the ECO ran (eco/rdc_lane.cones.txt): 824 new cells +15% for their repair, 718
# removed cells +25% for the release's buffers and diodes in the old cones, no other cell resized or moved, and the
# patch's 1,906 nets +100% for the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 948

[[goal]]
figure = "cells_removed"
max = 898

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3812

[[rebuilt]]
committed = "eco/rdc_lane.cones.txt"
built = "build/eco/rdc_lane/cones.txt"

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

# ENVELOPE CORNERS
# The channel cases at the corners of the operating envelope run beside the twelve runs of the design's bench.
[[extra_bench]]
top = "rdc_tb"
files = ["build/eco/src/rtl/rdc_top.v", "build/eco/src/rtl/rdc_sync2.v", "build/eco/src/rtl/rdc_reset_sync.v", "build/eco/src/rtl/rdc_afe_port.v", "build/eco/src/rtl/rdc_sync_detect.v", "build/eco/src/rtl/rdc_skew.v", "build/eco/src/rtl/rdc_merge.v", "build/eco/src/rtl/rdc_out_fifo.v", "build/eco/src/rtl/rdc_fmt_port.v", "build/eco/src/rtl/rdc_apb_slave.v", "build/eco/src/rtl/rdc_bridge_core.v", "build/eco/src/rtl/rdc_regbus.v", "build/eco/src/tb/rdc_tb.sv"]
plusargs = ["+test=edge_rate_low", "+test=edge_rate_high", "+test=edge_rate_mixed"]
