name,figure,value
chervil_ctp,bench_dropped_hits,0
chervil_ctp,bench_forced_closes,0
chervil_ctp,bench_hit_rate_mhits,99.88
chervil_ctp,bench_latency_max_cycles,13
chervil_ctp,cell_area_um2,880331
chervil_ctp,core_area_um2,3.03962e+06
chervil_ctp,die_area_um2,5.97802e+06
chervil_ctp,excepted_endpoints,1003
chervil_ctp,exceptions,17
chervil_ctp,hold_slack_ns,0.078813
chervil_ctp,max_delays_ns,7
chervil_ctp,period_ns,7.272
chervil_ctp,power_mw,50.2357
chervil_ctp,setup_slack_ns,0.554649
chervil_ctp,synth_cells,40493
chervil_ctp,timed_endpoints,43145
chervil_ctp,wire_length_um,3.06254e+06
