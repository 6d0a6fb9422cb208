# 150 MHZ GRADE
# The AFE and formatter budgets are 65% and 45% of the period, rounded up to 10 ps as the specification states them.
set core_period 6.66
set apb_period 20.0
set port_share 0.40
set afe_budget 4.33
set fmt_budget 3.0
set apb_budget 8.0
