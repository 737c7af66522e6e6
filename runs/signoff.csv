name,figure,value
jubbah_miu,bench_power_window_end_ns,5194
jubbah_miu,bench_power_window_start_ns,1460
jubbah_miu,bench_read_latency_cycles,12
jubbah_miu,bench_tile_2d_pct,99
jubbah_miu,bench_unit_stride_pct,99
jubbah_miu,cell_area_um2,7751.27
jubbah_miu,core_area_um2,157727
jubbah_miu,die_area_um2,159612
jubbah_miu,excepted_endpoints,156
jubbah_miu,exceptions,15
jubbah_miu,hold_slack_ns,0.008691
jubbah_miu,max_delays_ns,0.909
jubbah_miu,period_ns,0.909
jubbah_miu,power_mw,117.53
jubbah_miu,setup_slack_ns,0.080338
jubbah_miu,synth_cells,32134
jubbah_miu,timed_endpoints,47540
jubbah_miu,wire_length_um,912039
jubbah_miu_eco,bench_power_window_end_ns,5194
jubbah_miu_eco,bench_power_window_start_ns,1460
jubbah_miu_eco,bench_read_latency_cycles,12
jubbah_miu_eco,bench_tile_2d_pct,99
jubbah_miu_eco,bench_unit_stride_pct,99
jubbah_miu_eco,cell_area_um2,7753.64
jubbah_miu_eco,core_area_um2,157727
jubbah_miu_eco,die_area_um2,159612
jubbah_miu_eco,excepted_endpoints,156
jubbah_miu_eco,exceptions,15
jubbah_miu_eco,hold_slack_ns,0.007709
jubbah_miu_eco,max_delays_ns,0.909
jubbah_miu_eco,period_ns,0.909
jubbah_miu_eco,power_mw,117.534
jubbah_miu_eco,setup_slack_ns,0.08
jubbah_miu_eco,synth_cells,32168
jubbah_miu_eco,timed_endpoints,47544
jubbah_miu_eco,wire_length_um,923434
jubbah_miu_metal,bench_power_window_end_ns,5194
jubbah_miu_metal,bench_power_window_start_ns,1460
jubbah_miu_metal,bench_read_latency_cycles,12
jubbah_miu_metal,bench_tile_2d_pct,99
jubbah_miu_metal,bench_unit_stride_pct,99
jubbah_miu_metal,cell_area_um2,7918.72
jubbah_miu_metal,core_area_um2,157727
jubbah_miu_metal,die_area_um2,159612
jubbah_miu_metal,excepted_endpoints,156
jubbah_miu_metal,exceptions,15
jubbah_miu_metal,hold_slack_ns,0.005257
jubbah_miu_metal,max_delays_ns,0.909
jubbah_miu_metal,period_ns,0.909
jubbah_miu_metal,power_mw,117.546
jubbah_miu_metal,setup_slack_ns,0.079065
jubbah_miu_metal,synth_cells,32269
jubbah_miu_metal,timed_endpoints,47552
jubbah_miu_metal,wire_length_um,925450
jubbah_miu_spare,bench_power_window_end_ns,5194
jubbah_miu_spare,bench_power_window_start_ns,1460
jubbah_miu_spare,bench_read_latency_cycles,12
jubbah_miu_spare,bench_tile_2d_pct,99
jubbah_miu_spare,bench_unit_stride_pct,99
jubbah_miu_spare,cell_area_um2,7918.72
jubbah_miu_spare,core_area_um2,157727
jubbah_miu_spare,die_area_um2,159612
jubbah_miu_spare,excepted_endpoints,156
jubbah_miu_spare,exceptions,15
jubbah_miu_spare,hold_slack_ns,0.007925
jubbah_miu_spare,max_delays_ns,0.909
jubbah_miu_spare,period_ns,0.909
jubbah_miu_spare,power_mw,117.543
jubbah_miu_spare,setup_slack_ns,0.079064
jubbah_miu_spare,synth_cells,32168
jubbah_miu_spare,timed_endpoints,47544
jubbah_miu_spare,wire_length_um,924317
miu_slice,bench_power_window_end_ns,5194
miu_slice,bench_power_window_start_ns,1460
miu_slice,bench_read_latency_cycles,12
miu_slice,bench_tile_2d_pct,99
miu_slice,bench_unit_stride_pct,99
miu_slice,cell_area_um2,3482.3
miu_slice,core_area_um2,15486.1
miu_slice,die_area_um2,16579.9
miu_slice,excepted_endpoints,0
miu_slice,exceptions,4
miu_slice,hold_slack_ns,0.003145
miu_slice,period_ns,0.909
miu_slice,power_mw,18.7803
miu_slice,setup_slack_ns,0.042765
miu_slice,synth_cells,13278
miu_slice,timed_endpoints,20994
miu_slice,wire_length_um,202692
miu_slice_spare,bench_power_window_end_ns,5194
miu_slice_spare,bench_power_window_start_ns,1460
miu_slice_spare,bench_read_latency_cycles,12
miu_slice_spare,bench_tile_2d_pct,99
miu_slice_spare,bench_unit_stride_pct,99
miu_slice_spare,cell_area_um2,3553.51
miu_slice_spare,core_area_um2,15486.1
miu_slice_spare,die_area_um2,16579.9
miu_slice_spare,excepted_endpoints,0
miu_slice_spare,exceptions,4
miu_slice_spare,hold_slack_ns,0.002874
miu_slice_spare,period_ns,0.909
miu_slice_spare,power_mw,18.7816
miu_slice_spare,setup_slack_ns,0.041498
miu_slice_spare,synth_cells,13278
miu_slice_spare,timed_endpoints,20994
miu_slice_spare,wire_length_um,203181
