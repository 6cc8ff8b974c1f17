name,figure,value
psel_engine,bench_engine_latency_cycles,11
psel_engine,cell_area_um2,7607.83
psel_engine,core_area_um2,21709
psel_engine,die_area_um2,22394.9
psel_engine,excepted_endpoints,0
psel_engine,exceptions,1
psel_engine,hold_slack_ns,0.010438
psel_engine,period_ns,0.8
psel_engine,power_mw,74.4383
psel_engine,setup_slack_ns,0.032299
psel_engine,synth_cells,43728
psel_engine,timed_endpoints,43559
psel_engine,wire_length_um,419397
psel_top,bench_latency_cycles,15
psel_top,bench_throughput_gbps,7.5
psel_top,cell_area_um2,10608.7
psel_top,core_area_um2,175846
psel_top,die_area_um2,179159
psel_top,excepted_endpoints,114
psel_top,exceptions,3
psel_top,hold_slack_ns,0.006381
psel_top,period_ns,0.8
psel_top,power_mw,474.354
psel_top,setup_slack_ns,0.030827
psel_top,synth_cells,35167
psel_top,timed_endpoints,78931
psel_top,wire_length_um,835053
