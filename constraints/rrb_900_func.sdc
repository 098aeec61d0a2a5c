# mission mode of the 900 MHz grade
set clk_period 1111
set hclk_period 2000
set test_mode 0

# The neighbouring blocks speed up with the grade, so the port budgets keep
# the base's share of the period (40, 44 and 52%), rounded up to the next
# picosecond.
set ingress_budget 445
set readout_budget 489
set queue_budget 578

# read from the repository root, as every tool of the flow is
source constraints/rrb_common.sdc
