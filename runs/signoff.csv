name,figure,value
mce,bench_cycles,51351
mce,bench_in_pixels_per_kcycle,1000
mce,bench_in_pixels_per_kcycle_frame,1000
mce,bench_latency_beyond_cycles,5
mce,bench_latency_spread_cycles,0
mce,bench_out_pixels_per_kcycle,1000
mce,bench_out_pixels_per_kcycle_frame,1000
mce,bench_stream_end_ns,653424
mce,bench_stream_start_ns,90104
mce,cell_area_um2,484491
mce,core_area_um2,3.23291e+06
mce,die_area_um2,3.27841e+06
mce,excepted_endpoints,13592
mce,exceptions,12
mce,hold_slack_ns,0.142018
mce,max_delays_ns,17.333
mce,period_ns,13.333
mce,power_mw,83.5726
mce,setup_slack_ns,0.640558
mce,synth_cells,29205
mce,timed_endpoints,44159
mce,wire_length_um,2.34689e+06
mce_eco2,bench_cycles,51351
mce_eco2,bench_in_pixels_per_kcycle,1000
mce_eco2,bench_in_pixels_per_kcycle_frame,1000
mce_eco2,bench_latency_beyond_cycles,5
mce_eco2,bench_latency_spread_cycles,0
mce_eco2,bench_out_pixels_per_kcycle,1000
mce_eco2,bench_out_pixels_per_kcycle_frame,1000
mce_eco2,bench_stream_end_ns,653424
mce_eco2,bench_stream_start_ns,90104
mce_eco2,cell_area_um2,475268
mce_eco2,core_area_um2,3.23291e+06
mce_eco2,die_area_um2,3.27841e+06
mce_eco2,excepted_endpoints,13626
mce_eco2,exceptions,10
mce_eco2,hold_slack_ns,0.144285
mce_eco2,max_delays_ns,13.333
mce_eco2,period_ns,13.333
mce_eco2,power_mw,83.7381
mce_eco2,setup_slack_ns,0.910887
mce_eco2,synth_cells,29157
mce_eco2,timed_endpoints,44116
mce_eco2,wire_length_um,2.2703e+06
mce_narrow,bench_cycles,51351
mce_narrow,bench_in_pixels_per_kcycle,1000
mce_narrow,bench_in_pixels_per_kcycle_frame,1000
mce_narrow,bench_latency_beyond_cycles,5
mce_narrow,bench_latency_spread_cycles,0
mce_narrow,bench_out_pixels_per_kcycle,1000
mce_narrow,bench_out_pixels_per_kcycle_frame,1000
mce_narrow,bench_stream_end_ns,653424
mce_narrow,bench_stream_start_ns,90104
mce_narrow,cell_area_um2,473051
mce_narrow,core_area_um2,3.10334e+06
mce_narrow,die_area_um2,3.14728e+06
mce_narrow,excepted_endpoints,13592
mce_narrow,exceptions,12
mce_narrow,hold_slack_ns,0.123795
mce_narrow,max_delays_ns,17.333
mce_narrow,period_ns,13.333
mce_narrow,power_mw,82.8524
mce_narrow,setup_slack_ns,0.679997
mce_narrow,synth_cells,29205
mce_narrow,timed_endpoints,44159
mce_narrow,wire_length_um,2.09903e+06
mce_narrow_eco2,bench_cycles,51351
mce_narrow_eco2,bench_in_pixels_per_kcycle,1000
mce_narrow_eco2,bench_in_pixels_per_kcycle_frame,1000
mce_narrow_eco2,bench_latency_beyond_cycles,5
mce_narrow_eco2,bench_latency_spread_cycles,0
mce_narrow_eco2,bench_out_pixels_per_kcycle,1000
mce_narrow_eco2,bench_out_pixels_per_kcycle_frame,1000
mce_narrow_eco2,bench_stream_end_ns,653424
mce_narrow_eco2,bench_stream_start_ns,90104
mce_narrow_eco2,cell_area_um2,478137
mce_narrow_eco2,core_area_um2,3.10334e+06
mce_narrow_eco2,die_area_um2,3.14728e+06
mce_narrow_eco2,excepted_endpoints,13630
mce_narrow_eco2,exceptions,10
mce_narrow_eco2,hold_slack_ns,0.069265
mce_narrow_eco2,max_delays_ns,13.333
mce_narrow_eco2,period_ns,13.333
mce_narrow_eco2,power_mw,83.6618
mce_narrow_eco2,setup_slack_ns,0.775184
mce_narrow_eco2,synth_cells,29157
mce_narrow_eco2,timed_endpoints,44118
mce_narrow_eco2,wire_length_um,2.07504e+06
