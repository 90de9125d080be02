name,figure,value
kfp_pred,bench_fold,3
kfp_pred,bench_symbol_cycles,132547
kfp_pred,bench_symbol_end_ns,190766
kfp_pred,bench_symbol_start_ns,65642
kfp_pred,bench_track_latency_cycles,1987
kfp_pred,cell_area_um2,4230.47
kfp_pred,core_area_um2,15029.2
kfp_pred,die_area_um2,15299
kfp_pred,excepted_endpoints,0
kfp_pred,exceptions,4
kfp_pred,hold_slack_ns,0.008435
kfp_pred,period_ns,0.943
kfp_pred,power_mw,33.4721
kfp_pred,setup_slack_ns,0.005425
kfp_pred,synth_cells,21328
kfp_pred,timed_endpoints,20172
kfp_pred,wire_length_um,162090
kfp_tile,cell_area_um2,9245.43
kfp_tile,core_area_um2,24395
kfp_tile,die_area_um2,24734.4
kfp_tile,hold_slack_ns,0.003561
kfp_tile,period_ns,0.943
kfp_tile,setup_slack_ns,0.053011
kfp_tile,wire_length_um,452558
