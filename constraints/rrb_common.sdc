# Times are in ps, loads in fF. The mode files set clk_period, hclk_period,
# test_mode and the three core-clock port budgets before they read this
# file.

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Scan enable is held by mode (low in mission mode, high while shifting),
# so each mode times only its own side of the scan muxes.
set_case_analysis $test_mode [get_ports scan_en]
# Scan mode is held alike: it selects the reset pins over the synchronizers.
set_case_analysis $test_mode [get_ports scan_mode]

# Every port faces a BUFx4 port buffer of the neighbouring block: it
# drives the inputs and loads the outputs with its pin (0.55 fF) and about
# 15 um of wire.
set boundary_inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $boundary_inputs
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# ingress (transport receive engine)
set ingress_in [get_ports {ing_meta_valid ing_meta_data[*] ing_pay_valid ing_pay_data[*] ing_pay_last}]
set ingress_out [get_ports {ing_meta_ready ing_pay_ready}]
set_input_delay {*}$core_edge -max $ingress_budget $ingress_in
set_input_delay {*}$core_edge -min 0 $ingress_in
set_output_delay {*}$core_edge -max $ingress_budget $ingress_out
set_output_delay {*}$core_edge -min 0 $ingress_out

# readout (host DMA engine)
set readout_in [get_ports {dma_req_valid dma_req_ctx[*] dma_req_gen[*] dma_req_tail[*] dma_req_len[*] dma_rd_ready}]
set readout_out [get_ports {dma_req_ready dma_rd_valid dma_rd_data[*] dma_rd_last dma_rd_offset[*] dma_rd_bytes[*] dma_rd_error}]
set_input_delay {*}$core_edge -max $readout_budget $readout_in
set_input_delay {*}$core_edge -min 0 $readout_in
set_output_delay {*}$core_edge -max $readout_budget $readout_out
set_output_delay {*}$core_edge -min 0 $readout_out

# descriptors and credits (queue manager)
set queue_in [get_ports {qm_credit[*]}]
set queue_out [get_ports {qm_desc_valid qm_desc_core[*] qm_desc_data[*]}]
set_input_delay {*}$core_edge -max $queue_budget $queue_in
set_input_delay {*}$core_edge -min 0 $queue_in
set_output_delay {*}$core_edge -max $queue_budget $queue_out
set_output_delay {*}$core_edge -min 0 $queue_out

# AHB-Lite slave
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 1000 $ahb_in
set_input_delay {*}$fabric_edge -min 0 $ahb_in
set_output_delay {*}$fabric_edge -max 1000 $ahb_out
set_output_delay {*}$fabric_edge -min 0 $ahb_out

# scan ports: chains 0 to 6 on clk, chain 7 on hclk
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set fabric_scan_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]

# crossings between clk and hclk
set crossing_bound [expr {min($clk_period, $hclk_period)}]

# The settings, counter and steering handshakes cross between the
# asynchronous clocks through two-flop synchronizers. The data is held
# while the request is in flight, so it needs only a bound of one period
# of the faster clock and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# handshake data, core to fabric: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# handshake data, fabric to core: bounded as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# handshake data, fabric to core: no hold relation between the clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
set async_resets [get_ports {rst_n hrst_n}]

# The resets assert asynchronously at the synchronizers (and in scan mode
# drive the domain resets directly), so they get a bound of one period of
# the faster clock instead of a port delay.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets
# reset inputs have no clock in mission mode, so no hold check there
if {!$test_mode} {
  set_false_path -hold -from $async_resets
}

# In shift mode the reset pins drive the domain resets directly, with the
# synchronizers bypassed, so the tester's resets are also timed as inputs
# of the test clocks, with their hold checks.
if {$test_mode} {
  set_input_delay {*}$core_edge -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
  set_input_delay {*}$fabric_edge -max $fabric_scan_budget [get_ports hrst_n]
  set_input_delay {*}$fabric_edge -min 0 [get_ports hrst_n]
}
