name,figure,value
bf_tile,bench_beam_samples_per_kcycle,2000
bf_tile,bench_latency_cycles,21
bf_tile,cell_area_um2,3597.31
bf_tile,core_area_um2,6115.67
bf_tile,die_area_um2,6466.52
bf_tile,excepted_endpoints,0
bf_tile,exceptions,2
bf_tile,hold_slack_ns,0.006169
bf_tile,period_ns,0.9412
bf_tile,power_mw,10.4262
bf_tile,setup_slack_ns,0.061257
bf_tile,synth_cells,27496
bf_tile,timed_endpoints,8352
bf_tile,wire_length_um,96500.6
bf_top,bench_beam_samples_per_kcycle,2000
bf_top,bench_latency_cycles,21
bf_top,cell_area_um2,2307.9
bf_top,core_area_um2,81717.5
bf_top,die_area_um2,81749.5
bf_top,excepted_endpoints,692
bf_top,exceptions,14
bf_top,hold_slack_ns,0.006404
bf_top,max_delays_ns,10.6412
bf_top,period_ns,0.9412
bf_top,power_mw,161.536
bf_top,setup_slack_ns,0.060957
bf_top,synth_cells,12198
bf_top,timed_endpoints,12570
bf_top,wire_length_um,208614
