name,figure,value
chervil_ctp,bench_dropped_hits,0
chervil_ctp,bench_hit_rate_mhits,100.15
chervil_ctp,bench_latency_max_cycles,13
chervil_ctp,cell_area_um2,888768
chervil_ctp,core_area_um2,2.88392e+06
chervil_ctp,die_area_um2,5.76e+06
chervil_ctp,excepted_endpoints,6143
chervil_ctp,exceptions,19
chervil_ctp,hold_slack_ns,-3.1181
chervil_ctp,max_delays_ns,7
chervil_ctp,period_ns,7.272
chervil_ctp,power_mw,60.1925
chervil_ctp,setup_slack_ns,-0.721956
chervil_ctp,synth_cells,41745
chervil_ctp,timed_endpoints,42945
chervil_ctp,wire_length_um,2.68073e+06
