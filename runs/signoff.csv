name,figure,value
merano_snp,bench_snoop_latency_cycles,7
merano_snp,bench_snoop_rate_permille,1000
merano_snp,bench_update_rate_permille,500
merano_snp,bench_workload_from_ns,1977
merano_snp,bench_workload_to_ns,6793
merano_snp,cell_area_um2,8692.54
merano_snp,core_area_um2,37101.7
merano_snp,die_area_um2,38958.2
merano_snp,excepted_endpoints,1328
merano_snp,exceptions,26
merano_snp,hold_slack_ns,0.004431
merano_snp,max_delays_ns,1.176
merano_snp,period_ns,1.176
merano_snp,power_mw,52.4853
merano_snp,setup_slack_ns,0.214487
merano_snp,synth_cells,60674
merano_snp,timed_endpoints,40506
merano_snp,wire_length_um,399782
merano_snp_1g,bench_snoop_latency_cycles,7
merano_snp_1g,bench_snoop_rate_permille,1000
merano_snp_1g,bench_update_rate_permille,500
merano_snp_1g,bench_workload_from_ns,1948
merano_snp_1g,bench_workload_to_ns,6044
merano_snp_1g,cell_area_um2,8692.54
merano_snp_1g,core_area_um2,37101.7
merano_snp_1g,die_area_um2,38958.2
merano_snp_1g,excepted_endpoints,1328
merano_snp_1g,exceptions,26
merano_snp_1g,hold_slack_ns,0.004431
merano_snp_1g,max_delays_ns,1
merano_snp_1g,period_ns,1
merano_snp_1g,power_mw,56.2574
merano_snp_1g,setup_slack_ns,0.038487
merano_snp_1g,synth_cells,60674
merano_snp_1g,timed_endpoints,40506
merano_snp_1g,wire_length_um,399782
