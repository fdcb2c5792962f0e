name,figure,value
merano_snp,bench_snoop_latency_cycles,7
merano_snp,bench_snoop_rate_permille,1000
merano_snp,bench_update_rate_permille,500
merano_snp,bench_workload_from_ns,1977
merano_snp,bench_workload_to_ns,6793
merano_snp,cell_area_um2,8866.45
merano_snp,core_area_um2,37101.7
merano_snp,die_area_um2,38958.2
merano_snp,excepted_endpoints,1280
merano_snp,exceptions,26
merano_snp,hold_slack_ns,0.00588
merano_snp,max_delays_ns,1.176
merano_snp,period_ns,1.176
merano_snp,power_mw,53.5328
merano_snp,setup_slack_ns,0.004572
merano_snp,synth_cells,64308
merano_snp,timed_endpoints,40288
merano_snp,wire_length_um,431756
