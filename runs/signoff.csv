name,figure,value
rrb,bench_desc_latency_cycles,7
rrb,bench_ingress_gbps,204.8
rrb,bench_meta_mpps,800
rrb,bench_readout_gbps,204.8
rrb,cell_area_um2,9906.76
rrb,core_area_um2,59364.3
rrb,die_area_um2,62073.1
rrb,excepted_endpoints,3697
rrb,exceptions,8
rrb,hold_slack_ns,0.016232
rrb,max_delays_ns,11.25
rrb,period_ns,1.25
rrb,power_mw,173.456
rrb,setup_slack_ns,0.058096
rrb,synth_cells,39897
rrb,timed_endpoints,56440
rrb,wire_length_um,1.25306e+06
rrb_900,bench_desc_latency_cycles,7
rrb_900,bench_ingress_gbps,230.4
rrb_900,bench_meta_mpps,900.1
rrb_900,bench_readout_gbps,230.4
rrb_900,cell_area_um2,10410.8
rrb_900,core_area_um2,59364.3
rrb_900,die_area_um2,62073.1
rrb_900,excepted_endpoints,3697
rrb_900,exceptions,8
rrb_900,hold_slack_ns,0.01374
rrb_900,max_delays_ns,11.111
rrb_900,period_ns,1.111
rrb_900,power_mw,195.666
rrb_900,setup_slack_ns,0.050478
rrb_900,synth_cells,41772
rrb_900,timed_endpoints,56440
rrb_900,wire_length_um,1.30456e+06
rrb_900_eco,bench_desc_latency_cycles,7
rrb_900_eco,bench_ingress_gbps,230.4
rrb_900_eco,bench_meta_mpps,900.1
rrb_900_eco,bench_readout_gbps,230.4
rrb_900_eco,cell_area_um2,10430.7
rrb_900_eco,core_area_um2,59364.3
rrb_900_eco,die_area_um2,62073.1
rrb_900_eco,excepted_endpoints,3721
rrb_900_eco,exceptions,8
rrb_900_eco,hold_slack_ns,0.014101
rrb_900_eco,max_delays_ns,11.111
rrb_900_eco,period_ns,1.111
rrb_900_eco,power_mw,195.7
rrb_900_eco,setup_slack_ns,0.042462
rrb_900_eco,synth_cells,40016
rrb_900_eco,timed_endpoints,56536
rrb_900_eco,wire_length_um,1.30975e+06
rrb_900_eco_metal,bench_desc_latency_cycles,7
rrb_900_eco_metal,bench_ingress_gbps,230.4
rrb_900_eco_metal,bench_meta_mpps,900.1
rrb_900_eco_metal,bench_readout_gbps,230.4
rrb_900_eco_metal,cell_area_um2,10410.8
rrb_900_eco_metal,core_area_um2,59364.3
rrb_900_eco_metal,die_area_um2,62073.1
rrb_900_eco_metal,excepted_endpoints,3737
rrb_900_eco_metal,exceptions,8
rrb_900_eco_metal,hold_slack_ns,0.014052
rrb_900_eco_metal,max_delays_ns,11.111
rrb_900_eco_metal,period_ns,1.111
rrb_900_eco_metal,power_mw,195.716
rrb_900_eco_metal,setup_slack_ns,0.04291
rrb_900_eco_metal,synth_cells,40016
rrb_900_eco_metal,timed_endpoints,56552
rrb_900_eco_metal,wire_length_um,1.31487e+06
rrb_eco,bench_desc_latency_cycles,7
rrb_eco,bench_ingress_gbps,204.8
rrb_eco,bench_meta_mpps,800
rrb_eco,bench_readout_gbps,204.8
rrb_eco,cell_area_um2,9927.2
rrb_eco,core_area_um2,59364.3
rrb_eco,die_area_um2,62073.1
rrb_eco,excepted_endpoints,3721
rrb_eco,exceptions,8
rrb_eco,hold_slack_ns,0.013826
rrb_eco,max_delays_ns,11.25
rrb_eco,period_ns,1.25
rrb_eco,power_mw,173.491
rrb_eco,setup_slack_ns,0.058096
rrb_eco,synth_cells,40110
rrb_eco,timed_endpoints,56536
rrb_eco,wire_length_um,1.25728e+06
rrb_eco_metal,bench_desc_latency_cycles,7
rrb_eco_metal,bench_ingress_gbps,204.8
rrb_eco_metal,bench_meta_mpps,800
rrb_eco_metal,bench_readout_gbps,204.8
rrb_eco_metal,cell_area_um2,9906.76
rrb_eco_metal,core_area_um2,59364.3
rrb_eco_metal,die_area_um2,62073.1
rrb_eco_metal,excepted_endpoints,3737
rrb_eco_metal,exceptions,8
rrb_eco_metal,hold_slack_ns,0.013924
rrb_eco_metal,max_delays_ns,11.25
rrb_eco_metal,period_ns,1.25
rrb_eco_metal,power_mw,173.5
rrb_eco_metal,setup_slack_ns,0.058096
rrb_eco_metal,synth_cells,40110
rrb_eco_metal,timed_endpoints,56552
rrb_eco_metal,wire_length_um,1.26194e+06
