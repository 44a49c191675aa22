name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,7
hornsea_ubr,bench_symbol_cycles,22.49
hornsea_ubr,cell_area_um2,1.75732e+06
hornsea_ubr,core_area_um2,5.85253e+06
hornsea_ubr,die_area_um2,9.89077e+06
hornsea_ubr,excepted_endpoints,9616
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.110468
hornsea_ubr,max_delays_ns,24.414
hornsea_ubr,period_ns,8.138
hornsea_ubr,power_mw,39.0595
hornsea_ubr,setup_slack_ns,0.432904
hornsea_ubr,synth_cells,74594
hornsea_ubr,timed_endpoints,120817
hornsea_ubr,wire_length_um,8.5904e+06
