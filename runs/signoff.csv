name,figure,value
mce,bench_cycles,61933
mce,bench_in_pixels_per_kcycle,1000
mce,bench_in_pixels_per_kcycle_frame,695
mce,bench_out_pixels_per_kcycle,1000
mce,bench_stream_end_ns,795660
mce,bench_stream_start_ns,88958
mce,cell_area_um2,457422
mce,core_area_um2,3.23291e+06
mce,die_area_um2,3.27841e+06
mce,excepted_endpoints,13346
mce,exceptions,10
mce,hold_slack_ns,0.122689
mce,max_delays_ns,13.333
mce,period_ns,13.333
mce,power_mw,93.8392
mce,setup_slack_ns,0.621341
mce,synth_cells,27049
mce,timed_endpoints,46090
mce,wire_length_um,2.21387e+06
mce_narrow,bench_cycles,61933
mce_narrow,bench_in_pixels_per_kcycle,1000
mce_narrow,bench_in_pixels_per_kcycle_frame,695
mce_narrow,bench_out_pixels_per_kcycle,1000
mce_narrow,bench_stream_end_ns,795660
mce_narrow,bench_stream_start_ns,88958
mce_narrow,cell_area_um2,452207
mce_narrow,core_area_um2,3.10334e+06
mce_narrow,die_area_um2,3.14728e+06
mce_narrow,excepted_endpoints,13338
mce_narrow,exceptions,10
mce_narrow,hold_slack_ns,0.147104
mce_narrow,max_delays_ns,13.333
mce_narrow,period_ns,13.333
mce_narrow,power_mw,92.6278
mce_narrow,setup_slack_ns,0.382746
mce_narrow,synth_cells,27049
mce_narrow,timed_endpoints,46086
mce_narrow,wire_length_um,2.0445e+06
