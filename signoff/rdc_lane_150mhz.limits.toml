kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # ceiling: twice the lane's estimate of 17,000

[timing]
max_slew_ns = 0.75               # the grade's data limit; clocks 0.4 ns in the SDC

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.66                 # 150 MHz grade at slow, 1.08 V, 125 C

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]    # hold, setup

[limits]
ir_drop_pct = 2.0                # the lane's share of 3% per rail; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"          # the released outline, 1172.3 x 590.15 um, so the faster lane drops in
min = 689500
max = 694000
