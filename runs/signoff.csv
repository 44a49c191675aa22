name,figure,value
hornsea_ubr,bench_bist_cycles,5133
hornsea_ubr,bench_seed_latency_cycles,7
hornsea_ubr,bench_symbol_cycles,22.48
hornsea_ubr,cell_area_um2,1.76328e+06
hornsea_ubr,core_area_um2,5.85253e+06
hornsea_ubr,die_area_um2,9.89077e+06
hornsea_ubr,excepted_endpoints,10184
hornsea_ubr,exceptions,21
hornsea_ubr,hold_slack_ns,0.098848
hornsea_ubr,max_delays_ns,24.414
hornsea_ubr,period_ns,8.138
hornsea_ubr,power_mw,38.3521
hornsea_ubr,setup_slack_ns,0.205329
hornsea_ubr,synth_cells,75603
hornsea_ubr,timed_endpoints,122225
hornsea_ubr,wire_length_um,8.20799e+06
