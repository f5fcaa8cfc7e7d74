name,figure,value
wdec_cluster,bench_cycles,3185
wdec_cluster,bench_idle_end_ns,2858.8
wdec_cluster,bench_idle_start_ns,128.8
wdec_cluster,bench_single_slice_beats_per_cycle,0.148
wdec_cluster,bench_steady_end_ns,2734.1
wdec_cluster,bench_steady_start_ns,885.9
wdec_cluster,bench_weights_per_cycle,64
wdec_cluster,cell_area_um2,7128.89
wdec_cluster,core_area_um2,248520
wdec_cluster,die_area_um2,250701
wdec_cluster,excepted_endpoints,316
wdec_cluster,exceptions,7
wdec_cluster,hold_slack_ns,0.003084
wdec_cluster,max_delays_ns,0.909
wdec_cluster,period_ns,0.909
wdec_cluster,power_mw,687.884
wdec_cluster,setup_slack_ns,0.014282
wdec_cluster,synth_cells,26634
wdec_cluster,timed_endpoints,49112
wdec_cluster,wire_length_um,984104
wdec_slice,bench_cycles,3185
wdec_slice,bench_idle_end_ns,2858.8
wdec_slice,bench_idle_start_ns,128.8
wdec_slice,bench_single_slice_beats_per_cycle,0.148
wdec_slice,bench_steady_end_ns,2734.1
wdec_slice,bench_steady_start_ns,885.9
wdec_slice,bench_weights_per_cycle,64
wdec_slice,cell_area_um2,9214.53
wdec_slice,core_area_um2,24602.9
wdec_slice,die_area_um2,25368
wdec_slice,excepted_endpoints,0
wdec_slice,exceptions,1
wdec_slice,hold_slack_ns,0.007349
wdec_slice,period_ns,0.909
wdec_slice,power_mw,81.7223
wdec_slice,setup_slack_ns,0.027641
wdec_slice,synth_cells,61054
wdec_slice,timed_endpoints,42204
wdec_slice,wire_length_um,429622
