# The supply feed points are the base's: revision 2 changes no layer that the grid or its feed points use.
# Revision 2: the base's routed top with the overflow count taken once per lane and sector and REVISION reading 2,
# made on the base's spare cells and Metal1 to Metal3 alone, over the base's lane, signed off at 7.35 ns under the mission's limits.
include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top_base.power.toml"]
name = "rdc_top-rev2"
design = "designs/rdc_top_rev2.json"

[files]
synth = "build/rev2/rdc_top/synth/synth.v"
def = "build/rev2/rdc_top/final.def"
gds = "build/rev2/rdc_top/final.gds"

# FROZEN
# Compared with the base's routed top as make rebuilds it: the same cells in the same places, the same clock tree,
# pins and outline, and every layer from Via3 up as it was.
[frozen]
start = "build/base/rdc_top/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 2 is a metal-only change on the base's spare cells, so every mask from Via3 up and every cell's place stay as released in 1.3"

# ECO TARGETS
# Set from the patch as placed (eco/rev2/spares_patch.v and eco/rev2/spares_used.txt), not from the routed result:
# no cell added, removed, resized or moved, and 143 nets rewired, as checks/rev2_net_target.py derives them (make -f
# checks/rev2_checks.mk rev2-net-target): 84 new nets (the patch's 90 but the 8 flag flops' outputs, and the 2 read
# data pins that patch gates now drive) and 59 existing ones (the 12 used spare flops' outputs, the 33 base nets that
# patch gates read, among them the 6 that lose a pin at the adder or the read data, and the 14 used groups' tie
# nets). The first count, 142, took the 2 new read data nets for none and counted the flags' reset, which the spare
# flops already had, as read.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 143

# The changed cones, listed from revision 2's synthesis before the ECO ran (make -f flow/rev2.mk rev2-cones).
[[rebuilt]]
committed = "eco/rev2/rdc_top.cones.txt"
built = "build/rev2/rdc_top/cones/cones.txt"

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
lef = "build/base/rdc_lane/rdc_lane.lef"
gds = "build/base/rdc_lane/final.gds"
# The lanes' power comes from the lane's sign-off run at the same clock.
report = "build/signoff/rdc_lane-base/report.json"
lib = { slow = "build/base/rdc_lane/rdc_lane_slow.lib", typical = "build/base/rdc_lane/rdc_lane_typical.lib", fast = "build/base/rdc_lane/rdc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SUPPLY FEED POINTS
# The committed feed points are those of the layout being signed off.
[[rebuilt]]
committed = "signoff/rdc_top_base.power.toml"
built = "build/base/rdc_top/power_sources.toml"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_index", "u_apb.request_lane", "u_apb.request_offset", "u_apb.request_toggle", "u_apb.request_wdata", "u_apb.request_write", "u_bridge.answer_rdata", "u_bridge.answer_toggle"]
reason = "the APB bridge passes one access at a time, and the request and answer toggles and the fields they qualify each enter the other clock through two-flop synchronizers, the fields being held until the toggle returns"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
reason = "the core reset is asserted at any time and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stages"]
reason = "the APB reset is asserted at any time and released through the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stages[1]", "u_core_reset.stages[1]"]
reason = "each domain's reset indication reaches the other domain only through a two-flop synchronizer, where it clears the bridge's state synchronously"

# ENVELOPE CORNERS AND ERR BETWEEN TWO EVENTS
# The channel cases at the corners of the operating envelope, and stall_over with ERR cleared between its two events,
# run beside the twelve runs of the design's bench, which allows no more.
[[extra_bench]]
top = "rdc_tb"
files = ["build/rev2/src/tb/rdc_tb.sv"]
plusargs = ["+test=edge_rate_low", "+test=edge_rate_high", "+test=edge_rate_mixed", "+test=stall_clear"]
