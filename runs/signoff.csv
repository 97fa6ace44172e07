name,figure,value
quadrille_hist,bench_channel_events_per_fe_cycle,1
quadrille_hist,bench_idle_end_ns,10381.4
quadrille_hist,bench_idle_start_ns,1981.41
quadrille_hist,bench_load_end_ns,18783.6
quadrille_hist,bench_load_start_ns,10381.4
quadrille_hist,cell_area_um2,6435.99
quadrille_hist,core_area_um2,17729.3
quadrille_hist,die_area_um2,18923.7
quadrille_hist,excepted_endpoints,770
quadrille_hist,exceptions,17
quadrille_hist,hold_slack_ns,0.006145
quadrille_hist,max_delays_ns,1
quadrille_hist,period_ns,1
quadrille_hist,power_mw,44.3233
quadrille_hist,setup_slack_ns,0.015154
quadrille_hist,synth_cells,44586
quadrille_hist,timed_endpoints,30528
quadrille_hist,wire_length_um,333204
quadrille_hist_eco,bench_channel_events_per_fe_cycle,1
quadrille_hist_eco,bench_idle_end_ns,10381.4
quadrille_hist_eco,bench_idle_start_ns,1981.41
quadrille_hist_eco,bench_load_end_ns,18783.6
quadrille_hist_eco,bench_load_start_ns,10381.4
quadrille_hist_eco,cell_area_um2,6410.43
quadrille_hist_eco,core_area_um2,17146.1
quadrille_hist_eco,die_area_um2,18923.7
quadrille_hist_eco,excepted_endpoints,770
quadrille_hist_eco,exceptions,17
quadrille_hist_eco,hold_slack_ns,0.007033
quadrille_hist_eco,max_delays_ns,1
quadrille_hist_eco,period_ns,1
quadrille_hist_eco,power_mw,85.122
quadrille_hist_eco,setup_slack_ns,0.01118
quadrille_hist_eco,synth_cells,44299
quadrille_hist_eco,timed_endpoints,30476
quadrille_hist_eco,wire_length_um,332947
