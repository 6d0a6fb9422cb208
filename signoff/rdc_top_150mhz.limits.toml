kind = "block"
kit = "ihp-sg13g2"
cells = 20000                    # ceiling: twice the top's own estimate of 10,000, lanes aside

[timing]
max_slew_ns = 0.75               # the grade's data limit; clocks 0.4 ns in the SDC

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.66                 # 150 MHz grade at slow, 1.08 V, 125 C

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                 # APB at 50 MHz

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0                 # scan shift at 25 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]    # hold, setup

[[timing.port]]
name = ["afe_sample*"]
modes = ["func"]
input_ns = [0.0, 4.33]           # 65% of the period, rounded up; the AFE's retiming flops are clocked outside the tree
against = "pin"

[[timing.port]]
name = ["afe_gain*", "afe_offset*"]
modes = ["func"]
output_ns = [0.0, 4.33]
against = "pin"
load_ff = 20.0                   # across the analog moat

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 3.0]            # 45% of the period, rounded up
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]            # 40% of pclk
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]          # test ports, and every port in scan shift
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[limits]
ir_drop_pct = 1.0                # the top's share of 3% per rail; each lane has 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_throughput_mbps" # FIGURE throughput_mbps from the workload run at the grade's period
min = 600.0

[[goal]]
figure = "die_area_um2"          # the released outline, 1572.3 x 2590.6 um
max = 4085000
