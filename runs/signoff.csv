name,figure,value
parana_rpd,bench_acquisition_cycles_per_sample,16
parana_rpd,bench_conflict_rate_pct,34.16
parana_rpd,bench_cycles,65826
parana_rpd,bench_tracked_cycles_per_sample,4
parana_rpd,cell_area_um2,352219
parana_rpd,core_area_um2,6.97794e+06
parana_rpd,die_area_um2,7.02303e+06
parana_rpd,excepted_endpoints,5946
parana_rpd,exceptions,17
parana_rpd,hold_slack_ns,0.068978
parana_rpd,max_delays_ns,48.333
parana_rpd,period_ns,8.333
parana_rpd,power_mw,182.141
parana_rpd,setup_slack_ns,0.010946
parana_rpd,synth_cells,12312
parana_rpd,timed_endpoints,15798
parana_rpd,wire_length_um,1.18141e+06
rpd_part,bench_acquisition_cycles_per_sample,16
rpd_part,bench_conflict_rate_pct,34.16
rpd_part,bench_cycles,65826
rpd_part,bench_tracked_cycles_per_sample,4
rpd_part,cell_area_um2,569005
rpd_part,core_area_um2,1.47152e+06
rpd_part,die_area_um2,1.49227e+06
rpd_part,excepted_endpoints,7510
rpd_part,exceptions,17
rpd_part,hold_slack_ns,0.073289
rpd_part,max_delays_ns,48.333
rpd_part,period_ns,8.333
rpd_part,power_mw,40.8722
rpd_part,setup_slack_ns,0.104059
rpd_part,synth_cells,34544
rpd_part,timed_endpoints,22229
rpd_part,wire_length_um,1.82347e+06
