name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,7
hornsea_ubr,bench_symbol_cycles,22.49
hornsea_ubr,cell_area_um2,1.74379e+06
hornsea_ubr,core_area_um2,5.85253e+06
hornsea_ubr,die_area_um2,9.89077e+06
hornsea_ubr,excepted_endpoints,9616
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.059918
hornsea_ubr,max_delays_ns,26.088
hornsea_ubr,period_ns,8.696
hornsea_ubr,power_mw,36.1042
hornsea_ubr,setup_slack_ns,0.151385
hornsea_ubr,synth_cells,73870
hornsea_ubr,timed_endpoints,120396
hornsea_ubr,wire_length_um,8.87802e+06
hornsea_ubr_eco1,bench_bist_cycles,5133
hornsea_ubr_eco1,bench_seed_latency_cycles,7
hornsea_ubr_eco1,bench_symbol_cycles,22.49
hornsea_ubr_eco1,cell_area_um2,1.74379e+06
hornsea_ubr_eco1,core_area_um2,5.85253e+06
hornsea_ubr_eco1,die_area_um2,9.89077e+06
hornsea_ubr_eco1,excepted_endpoints,9616
hornsea_ubr_eco1,exceptions,21
hornsea_ubr_eco1,hold_slack_ns,0.059918
hornsea_ubr_eco1,max_delays_ns,26.088
hornsea_ubr_eco1,period_ns,8.696
hornsea_ubr_eco1,power_mw,36.1043
hornsea_ubr_eco1,setup_slack_ns,0.021782
hornsea_ubr_eco1,synth_cells,74137
hornsea_ubr_eco1,timed_endpoints,120396
hornsea_ubr_eco1,wire_length_um,8.8819e+06
