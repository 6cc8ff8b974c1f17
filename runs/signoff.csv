name,figure,value
psel_engine,bench_engine_latency_cycles,11
psel_engine,cell_area_um2,7464.33
psel_engine,core_area_um2,20831.9
psel_engine,die_area_um2,21499.1
psel_engine,die_aspect,2
psel_engine,excepted_endpoints,0
psel_engine,exceptions,1
psel_engine,hold_slack_ns,0.000833
psel_engine,period_ns,0.8
psel_engine,power_mw,73.383
psel_engine,setup_slack_ns,0.02756
psel_engine,synth_cells,43785
psel_engine,timed_endpoints,43564
psel_engine,wire_length_um,412425
psel_top,bench_latency_cycles,15
psel_top,bench_throughput_gbps,7.5
psel_top,cell_area_um2,9957.22
psel_top,core_area_um2,169892
psel_top,die_area_um2,173187
psel_top,die_aspect,1.45
psel_top,excepted_endpoints,114
psel_top,exceptions,3
psel_top,hold_slack_ns,0.002253
psel_top,period_ns,0.8
psel_top,power_mw,464.345
psel_top,setup_slack_ns,0.029593
psel_top,synth_cells,35252
psel_top,timed_endpoints,78936
psel_top,wire_length_um,809063
