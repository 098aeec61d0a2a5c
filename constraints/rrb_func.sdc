# mission mode
set clk_period 1250
set hclk_period 2000
set test_mode 0

# read from the repository root, as every tool of the flow is
source constraints/rrb_common.sdc
