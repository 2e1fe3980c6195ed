name,figure,value
kyneton_rtw,bench_hit_latency_cycles,7
kyneton_rtw,bench_hit_lookups_per_kcycle,1000
kyneton_rtw,cell_area_um2,9430.87
kyneton_rtw,core_area_um2,23377
kyneton_rtw,die_area_um2,24056.2
kyneton_rtw,die_aspect,1.50021
kyneton_rtw,excepted_endpoints,2284
kyneton_rtw,exceptions,14
kyneton_rtw,hold_slack_ns,0.011532
kyneton_rtw,max_delays_ns,1
kyneton_rtw,period_ns,1.111
kyneton_rtw,power_mw,65.2821
kyneton_rtw,setup_slack_ns,0.025275
kyneton_rtw,synth_cells,63237
kyneton_rtw,timed_endpoints,42516
kyneton_rtw,wire_length_um,472783
kyneton_rtw-c1,bench_hit_latency_cycles,7
kyneton_rtw-c1,bench_hit_lookups_per_kcycle,1000
kyneton_rtw-c1,cell_area_um2,9430.87
kyneton_rtw-c1,core_area_um2,23377
kyneton_rtw-c1,die_area_um2,24056.2
kyneton_rtw-c1,die_aspect,1.50021
kyneton_rtw-c1,excepted_endpoints,2288
kyneton_rtw-c1,exceptions,14
kyneton_rtw-c1,hold_slack_ns,0.011493
kyneton_rtw-c1,max_delays_ns,1
kyneton_rtw-c1,period_ns,1.111
kyneton_rtw-c1,power_mw,65.2824
kyneton_rtw-c1,setup_slack_ns,0.02528
kyneton_rtw-c1,synth_cells,63035
kyneton_rtw-c1,timed_endpoints,42518
kyneton_rtw-c1,wire_length_um,473097
kyneton_rtw-revb,bench_hit_latency_cycles,7
kyneton_rtw-revb,bench_hit_lookups_per_kcycle,1000
kyneton_rtw-revb,cell_area_um2,9391.42
kyneton_rtw-revb,core_area_um2,23377
kyneton_rtw-revb,die_area_um2,24056.2
kyneton_rtw-revb,die_aspect,1.50021
kyneton_rtw-revb,disturbed_pct,0.116107
kyneton_rtw-revb,excepted_endpoints,2284
kyneton_rtw-revb,exceptions,14
kyneton_rtw-revb,hold_slack_ns,0.010268
kyneton_rtw-revb,max_delays_ns,1
kyneton_rtw-revb,period_ns,1.111
kyneton_rtw-revb,power_mw,65.1916
kyneton_rtw-revb,setup_slack_ns,0.018059
kyneton_rtw-revb,synth_cells,63191
kyneton_rtw-revb,timed_endpoints,42426
kyneton_rtw-revb,wire_length_um,485064
