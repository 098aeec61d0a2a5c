name,figure,value
rrb,bench_desc_latency_cycles,7
rrb,bench_ingress_gbps,204.8
rrb,bench_meta_mpps,800
rrb,bench_readout_gbps,204.8
rrb,cell_area_um2,10080.3
rrb,core_area_um2,59364.3
rrb,die_area_um2,62073.1
rrb,excepted_endpoints,3697
rrb,exceptions,8
rrb,hold_slack_ns,0.017968
rrb,max_delays_ns,11.25
rrb,period_ns,1.25
rrb,power_mw,173.425
rrb,setup_slack_ns,0.073568
rrb,synth_cells,39897
rrb,timed_endpoints,56440
rrb,wire_length_um,1.24664e+06
rrb_900,bench_desc_latency_cycles,7
rrb_900,bench_ingress_gbps,230.4
rrb_900,bench_meta_mpps,900.1
rrb_900,bench_readout_gbps,230.4
rrb_900,cell_area_um2,10664.3
rrb_900,core_area_um2,59364.3
rrb_900,die_area_um2,62073.1
rrb_900,excepted_endpoints,3697
rrb_900,exceptions,8
rrb_900,hold_slack_ns,0.018452
rrb_900,max_delays_ns,11.111
rrb_900,period_ns,1.111
rrb_900,power_mw,195.691
rrb_900,setup_slack_ns,0.034882
rrb_900,synth_cells,41772
rrb_900,timed_endpoints,56440
rrb_900,wire_length_um,1.31002e+06
rrb_900_eco,bench_desc_latency_cycles,7
rrb_900_eco,bench_ingress_gbps,230.4
rrb_900_eco,bench_meta_mpps,900.1
rrb_900_eco,bench_readout_gbps,230.4
rrb_900_eco,cell_area_um2,10684
rrb_900_eco,core_area_um2,59364.3
rrb_900_eco,die_area_um2,62073.1
rrb_900_eco,excepted_endpoints,3721
rrb_900_eco,exceptions,8
rrb_900_eco,hold_slack_ns,0.017396
rrb_900_eco,max_delays_ns,11.111
rrb_900_eco,period_ns,1.111
rrb_900_eco,power_mw,195.725
rrb_900_eco,setup_slack_ns,0.034921
rrb_900_eco,synth_cells,40016
rrb_900_eco,timed_endpoints,56536
rrb_900_eco,wire_length_um,1.31529e+06
rrb_eco,bench_desc_latency_cycles,7
rrb_eco,bench_ingress_gbps,204.8
rrb_eco,bench_meta_mpps,800
rrb_eco,bench_readout_gbps,204.8
rrb_eco,cell_area_um2,10099.4
rrb_eco,core_area_um2,59364.3
rrb_eco,die_area_um2,62073.1
rrb_eco,excepted_endpoints,3721
rrb_eco,exceptions,8
rrb_eco,hold_slack_ns,0.016776
rrb_eco,max_delays_ns,11.25
rrb_eco,period_ns,1.25
rrb_eco,power_mw,173.454
rrb_eco,setup_slack_ns,0.070245
rrb_eco,synth_cells,40110
rrb_eco,timed_endpoints,56536
rrb_eco,wire_length_um,1.25045e+06
