name,figure,value
kfp_pred,bench_fold,3
kfp_pred,bench_symbol_cycles,132552
kfp_pred,bench_symbol_end_ns,354494
kfp_pred,bench_symbol_start_ns,229498
kfp_pred,bench_track_latency_cycles,1992
kfp_pred,cell_area_um2,4256.41
kfp_pred,core_area_um2,15060.6
kfp_pred,die_area_um2,15330.6
kfp_pred,excepted_endpoints,0
kfp_pred,exceptions,4
kfp_pred,hold_slack_ns,0.009192
kfp_pred,period_ns,0.943
kfp_pred,power_mw,31.7267
kfp_pred,setup_slack_ns,0.024301
kfp_pred,synth_cells,21962
kfp_pred,timed_endpoints,19466
kfp_pred,wire_length_um,169110
kfp_tile,bench_fold,3
kfp_tile,bench_symbol_cycles,132552
kfp_tile,bench_symbol_end_ns,354494
kfp_tile,bench_symbol_start_ns,229498
kfp_tile,bench_track_latency_cycles,1992
kfp_tile,cell_area_um2,9342.24
kfp_tile,core_area_um2,24395
kfp_tile,die_area_um2,24734.4
kfp_tile,excepted_endpoints,0
kfp_tile,exceptions,4
kfp_tile,hold_slack_ns,0.008504
kfp_tile,period_ns,0.943
kfp_tile,power_mw,31.4651
kfp_tile,setup_slack_ns,0.033783
kfp_tile,synth_cells,47574
kfp_tile,timed_endpoints,46356
kfp_tile,wire_length_um,497046
kfp_top,bench_fold,3
kfp_top,bench_symbol_cycles,132552
kfp_top,bench_symbol_end_ns,354494
kfp_top,bench_symbol_start_ns,229498
kfp_top,bench_track_latency_cycles,1992
kfp_top,cell_area_um2,1939.26
kfp_top,core_area_um2,143952
kfp_top,die_area_um2,145056
kfp_top,excepted_endpoints,376
kfp_top,exceptions,16
kfp_top,hold_slack_ns,0.014586
kfp_top,max_delays_ns,0.943
kfp_top,period_ns,0.943
kfp_top,power_mw,162.717
kfp_top,setup_slack_ns,0.0476
kfp_top,synth_cells,7540
kfp_top,timed_endpoints,12679
kfp_top,track_latency_over_cycles,-558
kfp_top,wire_length_um,456962
kfp_top_eco,bench_fold,3
kfp_top_eco,bench_symbol_cycles,132552
kfp_top_eco,bench_symbol_end_ns,354494
kfp_top_eco,bench_symbol_start_ns,229498
kfp_top_eco,bench_track_latency_cycles,1992
kfp_top_eco,cell_area_um2,1993.01
kfp_top_eco,core_area_um2,143952
kfp_top_eco,die_area_um2,145056
kfp_top_eco,eco_changed_cells,929
kfp_top_eco,excepted_endpoints,376
kfp_top_eco,exceptions,16
kfp_top_eco,hold_slack_ns,0.014707
kfp_top_eco,max_delays_ns,0.943
kfp_top_eco,period_ns,0.943
kfp_top_eco,power_mw,162.746
kfp_top_eco,setup_slack_ns,0.023639
kfp_top_eco,synth_cells,7540
kfp_top_eco,timed_endpoints,12679
kfp_top_eco,track_latency_over_cycles,-558
kfp_top_eco,wire_length_um,462804
