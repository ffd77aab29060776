name,figure,value
quadrant,bench_cycles_per_event,8
quadrant,bench_window_end_ns,48884
quadrant,bench_window_start_ns,45715
quadrant,cell_area_um2,500876
quadrant,core_area_um2,2.86377e+06
quadrant,die_area_um2,2.88473e+06
quadrant,excepted_endpoints,4860
quadrant,exceptions,7
quadrant,hold_slack_ns,0.071729
quadrant,max_delays_ns,10
quadrant,period_ns,10
quadrant,power_mw,36.2343
quadrant,setup_slack_ns,0.239206
quadrant,synth_cells,18328
quadrant,timed_endpoints,40680
quadrant,wire_length_um,2.13295e+06
quadrant_111,bench_cycles_per_event,8
quadrant_111,bench_window_end_ns,44022
quadrant_111,bench_window_start_ns,41162
quadrant_111,cell_area_um2,520384
quadrant_111,core_area_um2,2.86377e+06
quadrant_111,die_area_um2,2.88473e+06
quadrant_111,excepted_endpoints,4860
quadrant_111,exceptions,7
quadrant_111,hold_slack_ns,0.054121
quadrant_111,max_delays_ns,19
quadrant_111,period_ns,9
quadrant_111,power_mw,41.9434
quadrant_111,setup_slack_ns,0.045178
quadrant_111,synth_cells,18677
quadrant_111,timed_endpoints,42462
quadrant_111,wire_length_um,2.10713e+06
quadrant_eco1,bench_cycles_per_event,8
quadrant_eco1,bench_window_end_ns,48884
quadrant_eco1,bench_window_start_ns,45715
quadrant_eco1,cell_area_um2,500876
quadrant_eco1,core_area_um2,2.86377e+06
quadrant_eco1,die_area_um2,2.88473e+06
quadrant_eco1,excepted_endpoints,4860
quadrant_eco1,exceptions,7
quadrant_eco1,hold_slack_ns,0.071729
quadrant_eco1,max_delays_ns,10
quadrant_eco1,period_ns,10
quadrant_eco1,power_mw,36.2343
quadrant_eco1,setup_slack_ns,0.239206
quadrant_eco1,synth_cells,18328
quadrant_eco1,timed_endpoints,40680
quadrant_eco1,wire_length_um,2.13295e+06
sparse_conv,bench_cycles_per_event,8
sparse_conv,bench_window_end_ns,48884
sparse_conv,bench_window_start_ns,38985
sparse_conv,cell_area_um2,216500
sparse_conv,core_area_um2,1.33287e+07
sparse_conv,die_area_um2,1.42237e+07
sparse_conv,excepted_endpoints,3088
sparse_conv,exceptions,23
sparse_conv,hold_slack_ns,0.067309
sparse_conv,max_delays_ns,10
sparse_conv,period_ns,10
sparse_conv,power_mw,162.245
sparse_conv,setup_slack_ns,0.198405
sparse_conv,synth_cells,4708
sparse_conv,timed_endpoints,22045
sparse_conv,wire_length_um,1.86549e+06
sparse_conv_111,bench_cycles_per_event,8
sparse_conv_111,bench_window_end_ns,44022
sparse_conv_111,bench_window_start_ns,41162
sparse_conv_111,cell_area_um2,226991
sparse_conv_111,core_area_um2,1.33287e+07
sparse_conv_111,die_area_um2,1.42237e+07
sparse_conv_111,excepted_endpoints,3192
sparse_conv_111,exceptions,23
sparse_conv_111,hold_slack_ns,0.050983
sparse_conv_111,max_delays_ns,19
sparse_conv_111,period_ns,9
sparse_conv_111,power_mw,196.005
sparse_conv_111,setup_slack_ns,0.100048
sparse_conv_111,synth_cells,5356
sparse_conv_111,timed_endpoints,22954
sparse_conv_111,wire_length_um,1.91106e+06
sparse_conv_eco1,bench_cycles_per_event,8
sparse_conv_eco1,bench_window_end_ns,48884
sparse_conv_eco1,bench_window_start_ns,45715
sparse_conv_eco1,cell_area_um2,228195
sparse_conv_eco1,core_area_um2,1.33287e+07
sparse_conv_eco1,die_area_um2,1.42237e+07
sparse_conv_eco1,excepted_endpoints,3184
sparse_conv_eco1,exceptions,23
sparse_conv_eco1,hold_slack_ns,0.0672
sparse_conv_eco1,max_delays_ns,10
sparse_conv_eco1,period_ns,10
sparse_conv_eco1,power_mw,170.132
sparse_conv_eco1,setup_slack_ns,0.265687
sparse_conv_eco1,synth_cells,5382
sparse_conv_eco1,timed_endpoints,22950
sparse_conv_eco1,wire_length_um,1.96021e+06
