# scan shift at 100 MHz on both clocks
set clk_period 10000
set hclk_period 10000
set test_mode 1

# read from the repository root, as every tool of the flow is
source constraints/rrb_common.sdc
