# The stock flow repairs setup only after the clock tree. Repair here as well, because the placed timing is the first
# figure that the RTL is held to.
estimate_parasitics -placement
repair_timing_helper -setup
