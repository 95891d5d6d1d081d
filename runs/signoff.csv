name,figure,value
roi_partition,bench_prim_latency_cycles,8
roi_partition,bench_wave_words_per_kcycle,1000
roi_partition,cell_area_um2,381080
roi_partition,core_area_um2,1.42157e+06
roi_partition,die_area_um2,1.4422e+06
roi_partition,excepted_endpoints,0
roi_partition,exceptions,6
roi_partition,hold_slack_ns,0.080548
roi_partition,period_ns,8.333
roi_partition,power_mw,16.8772
roi_partition,setup_slack_ns,0.408128
roi_partition,synth_cells,12171
roi_partition,timed_endpoints,27207
roi_partition,wire_length_um,1.11703e+06
