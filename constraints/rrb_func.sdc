# mission mode
set clk_period 1250
set hclk_period 2000
set test_mode 0

# port budgets of the neighbouring blocks
set ingress_budget 500
set readout_budget 550
set queue_budget 650

# read from the repository root, as every tool of the flow is
source constraints/rrb_common.sdc
