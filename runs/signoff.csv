name,figure,value
montuno_gce,bench_stream_end_ns,61970
montuno_gce,bench_stream_start_ns,8700
montuno_gce,bench_tile_cycles,9760
montuno_gce,cell_area_um2,7033.19
montuno_gce,core_area_um2,39497.1
montuno_gce,die_area_um2,41234.6
montuno_gce,excepted_endpoints,17882
montuno_gce,exceptions,23
montuno_gce,hold_slack_ns,0.007733
montuno_gce,max_delays_ns,0.909
montuno_gce,period_ns,0.909
montuno_gce,power_mw,99.1176
montuno_gce,setup_slack_ns,0.051132
montuno_gce,synth_cells,41799
montuno_gce,timed_endpoints,45492
montuno_gce,wire_length_um,457164
montuno_gce-eco,bench_stream_end_ns,61970
montuno_gce-eco,bench_stream_start_ns,8700
montuno_gce-eco,bench_tile_cycles,9760
montuno_gce-eco,cell_area_um2,7079.22
montuno_gce-eco,core_area_um2,39497.1
montuno_gce-eco,die_area_um2,41234.6
montuno_gce-eco,excepted_endpoints,17262
montuno_gce-eco,exceptions,23
montuno_gce-eco,hold_slack_ns,0.000239
montuno_gce-eco,max_delays_ns,0.909
montuno_gce-eco,period_ns,0.909
montuno_gce-eco,power_mw,101.819
montuno_gce-eco,setup_slack_ns,0.018846
montuno_gce-eco,synth_cells,41470
montuno_gce-eco,timed_endpoints,44556
montuno_gce-eco,wire_length_um,453307
