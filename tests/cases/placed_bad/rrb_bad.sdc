# Mission-mode constraints with two deliberate faults: a delay on a port
# that does not exist, and an output left without a delay.
set clk_period 1250
set hclk_period 2000
set test_mode 0
source constraints/rrb_common.sdc
set_output_delay -clock clk -max 100 [get_ports no_such_port]
unset_output_delay -clock clk [get_ports qm_desc_valid]
