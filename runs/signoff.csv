name,figure,value
rrb,bench_desc_latency_cycles,7
rrb,bench_ingress_gbps,204.8
rrb,bench_meta_mpps,800
rrb,bench_readout_gbps,204.8
rrb,cell_area_um2,10459.4
rrb,core_area_um2,59627.4
rrb,die_area_um2,62073.1
rrb,excepted_endpoints,3825
rrb,exceptions,8
rrb,hold_slack_ns,0.016668
rrb,max_delays_ns,11.25
rrb,period_ns,1.25
rrb,power_mw,174.216
rrb,setup_slack_ns,0.071036
rrb,synth_cells,41436
rrb,timed_endpoints,56952
rrb,wire_length_um,1.31305e+06
rrb_900,bench_desc_latency_cycles,7
rrb_900,bench_ingress_gbps,230.4
rrb_900,bench_meta_mpps,900.1
rrb_900,bench_readout_gbps,230.4
rrb_900,cell_area_um2,10149.9
rrb_900,core_area_um2,59627.4
rrb_900,die_area_um2,62073.1
rrb_900,excepted_endpoints,3825
rrb_900,exceptions,8
rrb_900,hold_slack_ns,0.011852
rrb_900,max_delays_ns,11.111
rrb_900,period_ns,1.111
rrb_900,power_mw,195.392
rrb_900,setup_slack_ns,0.057637
rrb_900,synth_cells,42012
rrb_900,timed_endpoints,56952
rrb_900,wire_length_um,1.3009e+06
rrb_900_eco,bench_desc_latency_cycles,7
rrb_900_eco,bench_ingress_gbps,230.4
rrb_900_eco,bench_meta_mpps,900.1
rrb_900_eco,bench_readout_gbps,230.4
rrb_900_eco,cell_area_um2,10172.3
rrb_900_eco,core_area_um2,59627.4
rrb_900_eco,die_area_um2,62073.1
rrb_900_eco,excepted_endpoints,3849
rrb_900_eco,exceptions,8
rrb_900_eco,hold_slack_ns,0.012581
rrb_900_eco,max_delays_ns,11.111
rrb_900_eco,period_ns,1.111
rrb_900_eco,power_mw,195.429
rrb_900_eco,setup_slack_ns,0.055795
rrb_900_eco,synth_cells,42122
rrb_900_eco,timed_endpoints,57048
rrb_900_eco,wire_length_um,1.30678e+06
rrb_900_eco_metal,bench_desc_latency_cycles,7
rrb_900_eco_metal,bench_ingress_gbps,230.4
rrb_900_eco_metal,bench_meta_mpps,900.1
rrb_900_eco_metal,bench_readout_gbps,230.4
rrb_900_eco_metal,cell_area_um2,10149.9
rrb_900_eco_metal,core_area_um2,59627.4
rrb_900_eco_metal,die_area_um2,62073.1
rrb_900_eco_metal,excepted_endpoints,3865
rrb_900_eco_metal,exceptions,8
rrb_900_eco_metal,hold_slack_ns,0.012088
rrb_900_eco_metal,max_delays_ns,11.111
rrb_900_eco_metal,period_ns,1.111
rrb_900_eco_metal,power_mw,195.427
rrb_900_eco_metal,setup_slack_ns,0.058288
rrb_900_eco_metal,synth_cells,42122
rrb_900_eco_metal,timed_endpoints,57064
rrb_900_eco_metal,wire_length_um,1.30815e+06
rrb_eco,bench_desc_latency_cycles,7
rrb_eco,bench_ingress_gbps,204.8
rrb_eco,bench_meta_mpps,800
rrb_eco,bench_readout_gbps,204.8
rrb_eco,cell_area_um2,10480
rrb_eco,core_area_um2,59627.4
rrb_eco,die_area_um2,62073.1
rrb_eco,excepted_endpoints,3849
rrb_eco,exceptions,8
rrb_eco,hold_slack_ns,0.016637
rrb_eco,max_delays_ns,11.25
rrb_eco,period_ns,1.25
rrb_eco,power_mw,174.25
rrb_eco,setup_slack_ns,0.070873
rrb_eco,synth_cells,41572
rrb_eco,timed_endpoints,57048
rrb_eco,wire_length_um,1.31872e+06
rrb_eco_metal,bench_desc_latency_cycles,7
rrb_eco_metal,bench_ingress_gbps,204.8
rrb_eco_metal,bench_meta_mpps,800
rrb_eco_metal,bench_readout_gbps,204.8
rrb_eco_metal,cell_area_um2,10459.4
rrb_eco_metal,core_area_um2,59627.4
rrb_eco_metal,die_area_um2,62073.1
rrb_eco_metal,excepted_endpoints,3865
rrb_eco_metal,exceptions,8
rrb_eco_metal,hold_slack_ns,0.013383
rrb_eco_metal,max_delays_ns,11.25
rrb_eco_metal,period_ns,1.25
rrb_eco_metal,power_mw,174.254
rrb_eco_metal,setup_slack_ns,0.070701
rrb_eco_metal,synth_cells,41572
rrb_eco_metal,timed_endpoints,57064
rrb_eco_metal,wire_length_um,1.32132e+06
