name,figure,value
lsu,bench_full_read_rate_pct,100
lsu,bench_fwd_load_cycles,5
lsu,bench_read_beat_cycles,6
lsu,bench_read_beat_rate_pct,100
lsu,bench_store_rate_pct,100
lsu,cell_area_um2,1.25722e+06
lsu,core_area_um2,3.27326e+06
lsu,die_area_um2,3.37464e+06
lsu,excepted_endpoints,316
lsu,exceptions,20
lsu,hold_slack_ns,0.09301
lsu,max_delays_ns,7.3
lsu,period_ns,7.3
lsu,power_mw,55.0404
lsu,setup_slack_ns,0.100004
lsu,synth_cells,48557
lsu,timed_endpoints,48450
lsu,wire_length_um,5.77815e+06
lsu_150,bench_full_read_rate_pct,100
lsu_150,bench_fwd_load_cycles,5
lsu_150,bench_read_beat_cycles,6
lsu_150,bench_read_beat_rate_pct,100
lsu_150,bench_store_rate_pct,100
lsu_150,cell_area_um2,1.43037e+06
lsu_150,core_area_um2,3.27326e+06
lsu_150,die_area_um2,3.37464e+06
lsu_150,excepted_endpoints,316
lsu_150,exceptions,20
lsu_150,hold_slack_ns,0.108156
lsu_150,max_delays_ns,6.67
lsu_150,period_ns,6.67
lsu_150,power_mw,67.6097
lsu_150,setup_slack_ns,0.085834
lsu_150,synth_cells,59106
lsu_150,timed_endpoints,48804
lsu_150,wire_length_um,7.04011e+06
lsu_eco,bench_full_read_rate_pct,100
lsu_eco,bench_fwd_load_cycles,5
lsu_eco,bench_read_beat_cycles,6
lsu_eco,bench_read_beat_rate_pct,100
lsu_eco,bench_store_rate_pct,100
lsu_eco,cell_area_um2,1.25722e+06
lsu_eco,core_area_um2,3.27326e+06
lsu_eco,die_area_um2,3.37464e+06
lsu_eco,excepted_endpoints,316
lsu_eco,exceptions,20
lsu_eco,hold_slack_ns,0.086142
lsu_eco,max_delays_ns,7.3
lsu_eco,period_ns,7.3
lsu_eco,power_mw,55.0386
lsu_eco,setup_slack_ns,0.100004
lsu_eco,synth_cells,48557
lsu_eco,timed_endpoints,48450
lsu_eco,wire_length_um,5.79542e+06
