# scan shift at 100 MHz on both clocks
set clk_period 10000
set hclk_period 10000
set test_mode 1

# the functional ports keep their mission-mode delays
set ingress_budget 500
set readout_budget 550
set queue_budget 650

# read from the repository root, as every tool of the flow is
source constraints/rrb_common.sdc
