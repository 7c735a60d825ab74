name,figure,value
spc_station,bench_candidates_per_bx,1
spc_station,bench_cycles,9892
spc_station,bench_latency_cycles,38
spc_station,cell_area_um2,770575
spc_station,core_area_um2,2.20143e+06
spc_station,die_area_um2,2.23122e+06
spc_station,excepted_endpoints,14556
spc_station,exceptions,10
spc_station,hold_slack_ns,0.023905
spc_station,max_delays_ns,12.475
spc_station,period_ns,12.475
spc_station,power_mw,30.2567
spc_station,setup_slack_ns,-0.11897
spc_station,synth_cells,45692
spc_station,timed_endpoints,43790
spc_station,wire_length_um,6.88894e+06
spc_top,bench_candidates_per_bx,1
spc_top,bench_cycles,9892
spc_top,bench_latency_cycles,38
spc_top,cell_area_um2,220170
spc_top,core_area_um2,1.38452e+07
spc_top,die_area_um2,1.38829e+07
spc_top,excepted_endpoints,5418
spc_top,exceptions,10
spc_top,hold_slack_ns,0.06278
spc_top,max_delays_ns,52.475
spc_top,period_ns,12.475
spc_top,power_mw,233.334
spc_top,setup_slack_ns,-0.253335
spc_top,synth_cells,6131
spc_top,timed_endpoints,18822
spc_top,wire_length_um,4.13141e+06
