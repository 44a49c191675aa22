name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,8
hornsea_ubr,bench_symbol_cycles,22.49
hornsea_ubr,cell_area_um2,1.8683e+06
hornsea_ubr,core_area_um2,5.99976e+06
hornsea_ubr,die_area_um2,1.00819e+07
hornsea_ubr,excepted_endpoints,9980
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.110342
hornsea_ubr,max_delays_ns,26.088
hornsea_ubr,period_ns,8.696
hornsea_ubr,power_mw,73.831
hornsea_ubr,setup_slack_ns,0.206894
hornsea_ubr,synth_cells,86288
hornsea_ubr,timed_endpoints,125846
hornsea_ubr,wire_length_um,8.88779e+06
