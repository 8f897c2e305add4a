name,figure,value
mce,bench_cycles,61933
mce,bench_in_pixels_per_kcycle,1000
mce,bench_in_pixels_per_kcycle_frame,695
mce,bench_out_pixels_per_kcycle,1000
mce,bench_stream_end_ns,795660
mce,bench_stream_start_ns,88958
mce,cell_area_um2,456341
mce,core_area_um2,3.18355e+06
mce,die_area_um2,3.27841e+06
mce,excepted_endpoints,13342
mce,exceptions,10
mce,hold_slack_ns,0.086306
mce,max_delays_ns,13.333
mce,period_ns,13.333
mce,power_mw,94.2117
mce,setup_slack_ns,0.841025
mce,synth_cells,27049
mce,timed_endpoints,46048
mce,wire_length_um,2.22983e+06
