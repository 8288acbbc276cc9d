name,figure,value
lsu,bench_fwd_load_cycles,5
lsu,bench_read_beat_cycles,6
lsu,bench_read_beat_rate_pct,100
lsu,bench_store_rate_pct,100
lsu,cell_area_um2,1.26147e+06
lsu,core_area_um2,3.27356e+06
lsu,die_area_um2,3.37441e+06
lsu,excepted_endpoints,316
lsu,exceptions,20
lsu,hold_slack_ns,0.088275
lsu,max_delays_ns,7.3
lsu,period_ns,7.3
lsu,power_mw,68.7777
lsu,setup_slack_ns,0.049464
lsu,synth_cells,52251
lsu,timed_endpoints,48798
lsu,wire_length_um,5.6126e+06
