name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,7
hornsea_ubr,bench_symbol_cycles,22.49
hornsea_ubr,cell_area_um2,1.74845e+06
hornsea_ubr,core_area_um2,5.85253e+06
hornsea_ubr,die_area_um2,9.89077e+06
hornsea_ubr,excepted_endpoints,9616
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.099042
hornsea_ubr,max_delays_ns,26.088
hornsea_ubr,period_ns,8.696
hornsea_ubr,power_mw,35.909
hornsea_ubr,setup_slack_ns,0.125599
hornsea_ubr,synth_cells,74305
hornsea_ubr,timed_endpoints,120805
hornsea_ubr,wire_length_um,8.71117e+06
