name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,8
hornsea_ubr,bench_symbol_cycles,22.49
hornsea_ubr,cell_area_um2,1.84904e+06
hornsea_ubr,core_area_um2,5.99976e+06
hornsea_ubr,die_area_um2,1.00819e+07
hornsea_ubr,excepted_endpoints,9980
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.096025
hornsea_ubr,max_delays_ns,26.088
hornsea_ubr,period_ns,8.696
hornsea_ubr,power_mw,75.8141
hornsea_ubr,setup_slack_ns,0.442231
hornsea_ubr,synth_cells,86766
hornsea_ubr,timed_endpoints,125852
hornsea_ubr,wire_length_um,8.78548e+06
