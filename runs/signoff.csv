name,figure,value
parana_rpd,bench_acquisition_cycles_per_sample,16
parana_rpd,bench_conflict_rate_pct,34.16
parana_rpd,bench_cycles,65725
parana_rpd,bench_tracked_cycles_per_sample,4
parana_rpd,cell_area_um2,313488
parana_rpd,core_area_um2,6.3795e+06
parana_rpd,die_area_um2,6.42263e+06
parana_rpd,excepted_endpoints,6028
parana_rpd,exceptions,17
parana_rpd,hold_slack_ns,0.103743
parana_rpd,max_delays_ns,48.333
parana_rpd,period_ns,8.333
parana_rpd,power_mw,132.715
parana_rpd,setup_slack_ns,0.368172
parana_rpd,synth_cells,12174
parana_rpd,timed_endpoints,15954
parana_rpd,wire_length_um,1.08719e+06
parana_rpd_eco2,bench_acquisition_cycles_per_sample,16
parana_rpd_eco2,bench_conflict_rate_pct,34.16
parana_rpd_eco2,bench_cycles,65725
parana_rpd_eco2,bench_tracked_cycles_per_sample,4
parana_rpd_eco2,cell_area_um2,313517
parana_rpd_eco2,core_area_um2,6.3795e+06
parana_rpd_eco2,die_area_um2,6.42263e+06
parana_rpd_eco2,excepted_endpoints,6030
parana_rpd_eco2,exceptions,17
parana_rpd_eco2,hold_slack_ns,0.101199
parana_rpd_eco2,max_delays_ns,48.333
parana_rpd_eco2,period_ns,8.333
parana_rpd_eco2,power_mw,132.656
parana_rpd_eco2,setup_slack_ns,0.327306
parana_rpd_eco2,synth_cells,12339
parana_rpd_eco2,timed_endpoints,15971
parana_rpd_eco2,wire_length_um,1.10515e+06
rpd_part,bench_acquisition_cycles_per_sample,16
rpd_part,bench_conflict_rate_pct,34.16
rpd_part,bench_cycles,65725
rpd_part,bench_tracked_cycles_per_sample,4
rpd_part,cell_area_um2,453475
rpd_part,core_area_um2,1.33439e+06
rpd_part,die_area_um2,1.35415e+06
rpd_part,excepted_endpoints,6736
rpd_part,exceptions,17
rpd_part,hold_slack_ns,0.068898
rpd_part,max_delays_ns,48.333
rpd_part,period_ns,8.333
rpd_part,power_mw,30.6876
rpd_part,setup_slack_ns,0.288376
rpd_part,synth_cells,22988
rpd_part,timed_endpoints,19832
rpd_part,wire_length_um,1.34419e+06
