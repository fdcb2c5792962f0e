name,figure,value
merano_snp,bench_snoop_latency_cycles,7
merano_snp,bench_snoop_rate_permille,1000
merano_snp,bench_update_rate_permille,500
merano_snp,bench_workload_from_ns,1561
merano_snp,bench_workload_to_ns,6378
merano_snp,cell_area_um2,9479.73
merano_snp,core_area_um2,37101.7
merano_snp,die_area_um2,38958.2
merano_snp,excepted_endpoints,1276
merano_snp,exceptions,26
merano_snp,hold_slack_ns,0.010877
merano_snp,max_delays_ns,1.176
merano_snp,period_ns,1.176
merano_snp,power_mw,54.081
merano_snp,setup_slack_ns,0.047122
merano_snp,synth_cells,64790
merano_snp,timed_endpoints,40258
merano_snp,wire_length_um,437735
merano_snp_eco,bench_snoop_latency_cycles,7
merano_snp_eco,bench_snoop_rate_permille,1000
merano_snp_eco,bench_update_rate_permille,500
merano_snp_eco,bench_workload_from_ns,1977
merano_snp_eco,bench_workload_to_ns,6793
merano_snp_eco,cell_area_um2,9487.09
merano_snp_eco,core_area_um2,37101.7
merano_snp_eco,die_area_um2,38958.2
merano_snp_eco,excepted_endpoints,1280
merano_snp_eco,exceptions,26
merano_snp_eco,hold_slack_ns,0.010774
merano_snp_eco,max_delays_ns,1.176
merano_snp_eco,period_ns,1.176
merano_snp_eco,power_mw,53.8999
merano_snp_eco,setup_slack_ns,0.048047
merano_snp_eco,synth_cells,64308
merano_snp_eco,timed_endpoints,40288
merano_snp_eco,wire_length_um,438592
