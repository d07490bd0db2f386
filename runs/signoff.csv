name,figure,value
chervil_ctp,bench_dropped_hits,0
chervil_ctp,bench_forced_closes,0
chervil_ctp,bench_hit_rate_mhits,99.88
chervil_ctp,bench_latency_max_cycles,13
chervil_ctp,cell_area_um2,949236
chervil_ctp,core_area_um2,3.03962e+06
chervil_ctp,die_area_um2,5.97802e+06
chervil_ctp,excepted_endpoints,1043
chervil_ctp,exceptions,17
chervil_ctp,hold_slack_ns,0.077996
chervil_ctp,max_delays_ns,7
chervil_ctp,period_ns,7.272
chervil_ctp,power_mw,52.2935
chervil_ctp,setup_slack_ns,0.519376
chervil_ctp,synth_cells,43804
chervil_ctp,timed_endpoints,45805
chervil_ctp,wire_length_um,3.25274e+06
chervil_ctp_160,bench_dropped_hits,0
chervil_ctp_160,bench_forced_closes,0
chervil_ctp_160,bench_hit_rate_mhits,99.9
chervil_ctp_160,bench_latency_max_cycles,13
chervil_ctp_160,cell_area_um2,949236
chervil_ctp_160,core_area_um2,3.03962e+06
chervil_ctp_160,die_area_um2,5.97802e+06
chervil_ctp_160,excepted_endpoints,1043
chervil_ctp_160,exceptions,17
chervil_ctp_160,hold_slack_ns,0.077996
chervil_ctp_160,max_delays_ns,6
chervil_ctp_160,period_ns,6.25
chervil_ctp_160,power_mw,53.7814
chervil_ctp_160,setup_slack_ns,0.514919
chervil_ctp_160,synth_cells,43804
chervil_ctp_160,timed_endpoints,45805
chervil_ctp_160,wire_length_um,3.25274e+06
