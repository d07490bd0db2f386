name,figure,value
chervil_ctp,bench_dropped_hits,0
chervil_ctp,bench_forced_closes,0
chervil_ctp,bench_hit_rate_mhits,99.88
chervil_ctp,bench_latency_max_cycles,13
chervil_ctp,cell_area_um2,880971
chervil_ctp,core_area_um2,3.03962e+06
chervil_ctp,die_area_um2,5.97802e+06
chervil_ctp,excepted_endpoints,1003
chervil_ctp,exceptions,17
chervil_ctp,hold_slack_ns,0.075529
chervil_ctp,max_delays_ns,7
chervil_ctp,period_ns,7.272
chervil_ctp,power_mw,50.9424
chervil_ctp,setup_slack_ns,0.88681
chervil_ctp,synth_cells,41075
chervil_ctp,timed_endpoints,43195
chervil_ctp,wire_length_um,3.03086e+06
chervil_ctp_160,bench_dropped_hits,0
chervil_ctp_160,bench_forced_closes,0
chervil_ctp_160,bench_hit_rate_mhits,99.9
chervil_ctp_160,bench_latency_max_cycles,13
chervil_ctp_160,cell_area_um2,880971
chervil_ctp_160,core_area_um2,3.03962e+06
chervil_ctp_160,die_area_um2,5.97802e+06
chervil_ctp_160,excepted_endpoints,1003
chervil_ctp_160,exceptions,17
chervil_ctp_160,hold_slack_ns,0.075529
chervil_ctp_160,max_delays_ns,6
chervil_ctp_160,period_ns,6.25
chervil_ctp_160,power_mw,52.4048
chervil_ctp_160,setup_slack_ns,0.483144
chervil_ctp_160,synth_cells,41075
chervil_ctp_160,timed_endpoints,43195
chervil_ctp_160,wire_length_um,3.03086e+06
