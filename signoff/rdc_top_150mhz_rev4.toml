# The supply feed points are generated from the routed database (make rev4-power-sources; see flow/flow.mk).
# Revision 4: the top closed from synthesis with the production base's floorplan, grid, trunk and spare cells, over
# revision 4's lane, signed off at 6.66 ns under the 150 MHz grade's limits.
include = ["signoff/rdc_top_150mhz.limits.toml", "signoff/rdc_top_rev4.power.toml"]
name = "rdc_top_150mhz-rev4"
design = "designs/rdc_top_150mhz_rev4.json"

[files]
synth = "build/rev4/rdc_top/synth.v"
def = "build/rev4/rdc_top/final.def"
gds = "build/rev4/rdc_top/final.gds"

# FROZEN
# Compared with release 1.0's routed top as make rebuilds it.
[frozen]
start = "build/rdc_top/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "revision 4 drops into the chip floorplan of release 1.0, so its pins, their order and the outline stay as released; placement, clock tree and routing are its own"

[[mode]]
name = "func"
sdc = ["constraints/rdc_top_150mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "rdc_lane"
lef = "build/rev4/rdc_lane/rdc_lane.lef"
gds = "build/rev4/rdc_lane/final.gds"
# The lanes' power comes from the lane's sign-off run at the same clock.
report = "build/signoff/rdc_lane_150mhz-rev4/report.json"
lib = { slow = "build/rev4/rdc_lane/rdc_lane_slow.lib", typical = "build/rev4/rdc_lane/rdc_lane_typical.lib", fast = "build/rev4/rdc_lane/rdc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SUPPLY FEED POINTS
# The committed feed points are those of the layout being signed off.
[[rebuilt]]
committed = "signoff/rdc_top_rev4.power.toml"
built = "build/rev4/rdc_top/power_sources.toml"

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

# ENVELOPE CORNERS, ERR BETWEEN TWO EVENTS AND REVISIONS 3 AND 4
# The channel cases at the corners of the operating envelope, stall_over with ERR cleared between its two events and
# revision 4's runs stand beside the twelve runs of the design's bench, which allows no more.
[[extra_bench]]
top = "rdc_tb"
files = ["build/rev4/src/tb/rdc_tb.sv"]
plusargs = ["+test=edge_rate_low", "+test=edge_rate_high", "+test=edge_rate_mixed", "+test=stall_clear", "+test=lost_lead_mark", "+test=stall_long", "+test=stall_queued", "+test=lock_clean", "+test=lock_hover", "+test=lock_corner", "+test=lock_pull", "+test=lock_slip", "+test=level_write"]
