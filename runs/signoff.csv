name,figure,value
fraser_roi,bench_prim_latency_cycles,8
fraser_roi,bench_wave_words_per_kcycle,1000
fraser_roi,cell_area_um2,772288
fraser_roi,core_area_um2,7.54076e+06
fraser_roi,die_area_um2,7.58897e+06
fraser_roi,excepted_endpoints,708
fraser_roi,exceptions,43
fraser_roi,hold_slack_ns,0.134831
fraser_roi,max_delays_ns,58.749
fraser_roi,period_ns,8.333
fraser_roi,power_mw,101.948
fraser_roi,setup_slack_ns,0.512776
fraser_roi,synth_cells,25314
fraser_roi,timed_endpoints,52439
fraser_roi,wire_length_um,3.14068e+06
fraser_roi_eco,bench_prim_latency_cycles,8
fraser_roi_eco,bench_wave_words_per_kcycle,1000
fraser_roi_eco,cell_area_um2,826982
fraser_roi_eco,core_area_um2,7.54076e+06
fraser_roi_eco,die_area_um2,7.58897e+06
fraser_roi_eco,excepted_endpoints,1220
fraser_roi_eco,exceptions,43
fraser_roi_eco,hold_slack_ns,0.136469
fraser_roi_eco,max_delays_ns,58.749
fraser_roi_eco,period_ns,8.333
fraser_roi_eco,power_mw,102.447
fraser_roi_eco,setup_slack_ns,0.531915
fraser_roi_eco,synth_cells,26807
fraser_roi_eco,timed_endpoints,54999
fraser_roi_eco,wire_length_um,3.66049e+06
fraser_roi_lp,bench_prim_latency_cycles,8
fraser_roi_lp,bench_wave_words_per_kcycle,1000
fraser_roi_lp,cell_area_um2,860951
fraser_roi_lp,core_area_um2,7.54076e+06
fraser_roi_lp,die_area_um2,7.58897e+06
fraser_roi_lp,excepted_endpoints,1220
fraser_roi_lp,exceptions,43
fraser_roi_lp,hold_slack_ns,0.139338
fraser_roi_lp,max_delays_ns,58.749
fraser_roi_lp,period_ns,8.333
fraser_roi_lp,power_mw,58.9268
fraser_roi_lp,setup_slack_ns,0.588966
fraser_roi_lp,synth_cells,23286
fraser_roi_lp,timed_endpoints,55317
fraser_roi_lp,wire_length_um,3.52374e+06
fraser_roi_r21,bench_prim_latency_cycles,8
fraser_roi_r21,bench_wave_words_per_kcycle,1000
fraser_roi_r21,cell_area_um2,938462
fraser_roi_r21,core_area_um2,7.54076e+06
fraser_roi_r21,die_area_um2,7.58897e+06
fraser_roi_r21,excepted_endpoints,1224
fraser_roi_r21,exceptions,44
fraser_roi_r21,hold_slack_ns,0.1141
fraser_roi_r21,max_delays_ns,58.749
fraser_roi_r21,period_ns,8.333
fraser_roi_r21,power_mw,60.8477
fraser_roi_r21,setup_slack_ns,0.583965
fraser_roi_r21,synth_cells,25713
fraser_roi_r21,timed_endpoints,67055
fraser_roi_r21,wire_length_um,4.04727e+06
roi_partition,bench_prim_latency_cycles,8
roi_partition,bench_wave_words_per_kcycle,1000
roi_partition,cell_area_um2,386366
roi_partition,core_area_um2,1.42157e+06
roi_partition,die_area_um2,1.4422e+06
roi_partition,excepted_endpoints,0
roi_partition,exceptions,6
roi_partition,hold_slack_ns,0.07137
roi_partition,period_ns,8.333
roi_partition,power_mw,16.6688
roi_partition,setup_slack_ns,0.393337
roi_partition,synth_cells,12659
roi_partition,timed_endpoints,27243
roi_partition,wire_length_um,1.10104e+06
roi_partition_lp,bench_prim_latency_cycles,8
roi_partition_lp,bench_wave_words_per_kcycle,1000
roi_partition_lp,cell_area_um2,378761
roi_partition_lp,core_area_um2,1.42157e+06
roi_partition_lp,die_area_um2,1.4422e+06
roi_partition_lp,excepted_endpoints,0
roi_partition_lp,exceptions,6
roi_partition_lp,hold_slack_ns,0.139291
roi_partition_lp,period_ns,8.333
roi_partition_lp,power_mw,12.0769
roi_partition_lp,setup_slack_ns,0.465413
roi_partition_lp,synth_cells,10688
roi_partition_lp,timed_endpoints,27252
roi_partition_lp,wire_length_um,1.12279e+06
roi_partition_r21,bench_prim_latency_cycles,8
roi_partition_r21,bench_wave_words_per_kcycle,1000
roi_partition_r21,cell_area_um2,380794
roi_partition_r21,core_area_um2,1.42157e+06
roi_partition_r21,die_area_um2,1.4422e+06
roi_partition_r21,excepted_endpoints,0
roi_partition_r21,exceptions,5
roi_partition_r21,hold_slack_ns,0.139198
roi_partition_r21,period_ns,8.333
roi_partition_r21,power_mw,12.2867
roi_partition_r21,setup_slack_ns,0.463704
roi_partition_r21,synth_cells,10832
roi_partition_r21,timed_endpoints,31886
roi_partition_r21,wire_length_um,1.13202e+06
