name,figure,value
filter_partition,bench_pixels_per_kcycle,965.3
filter_partition,bench_pixels_per_kcycle_copy,999.2
filter_partition,bench_pixels_per_kcycle_four,500.2
filter_partition,bench_pixels_per_kcycle_move_fast_phase_five,991.5
filter_partition,bench_pixels_per_kcycle_move_fast_phase_four,991.2
filter_partition,bench_pixels_per_kcycle_move_fast_phase_one,992.2
filter_partition,bench_pixels_per_kcycle_move_fast_phase_three,991.5
filter_partition,bench_pixels_per_kcycle_move_fast_phase_two,992
filter_partition,bench_pixels_per_kcycle_rotate,223.6
filter_partition,bench_pixels_per_kcycle_rotate_four_degrees,991
filter_partition,bench_pixels_per_kcycle_rotate_four_degrees_back,962.1
filter_partition,bench_pixels_per_kcycle_rotate_four_degrees_offset,981.6
filter_partition,bench_pixels_per_kcycle_rotate_one_degree,914.7
filter_partition,bench_pixels_per_kcycle_rotate_three_quarter_degree,959.5
filter_partition,bench_pixels_per_kcycle_rotate_three_quarter_degree_back,943
filter_partition,bench_pixels_per_kcycle_rotate_three_quarter_degree_offset,950.5
filter_partition,bench_pixels_per_kcycle_zoom_out,499.8
filter_partition,cell_area_um2,904217
filter_partition,core_area_um2,2.21908e+06
filter_partition,die_area_um2,2.2447e+06
filter_partition,excepted_endpoints,0
filter_partition,exceptions,4
filter_partition,hold_slack_ns,0.030967
filter_partition,period_ns,7.482
filter_partition,power_mw,98.9339
filter_partition,setup_slack_ns,0.080249
filter_partition,synth_cells,55025
filter_partition,timed_endpoints,23622
filter_partition,wire_length_um,2.54179e+06
jerboa_tfu,bench_pixels_per_kcycle,951.4
jerboa_tfu,bench_pixels_per_kcycle_copy,999.2
jerboa_tfu,bench_pixels_per_kcycle_four,500.2
jerboa_tfu,bench_pixels_per_kcycle_rotate,223.6
jerboa_tfu,bench_pixels_per_kcycle_zoom_out,497.4
jerboa_tfu,cell_area_um2,1.26111e+06
jerboa_tfu,core_area_um2,1.15856e+07
jerboa_tfu,die_area_um2,1.16437e+07
jerboa_tfu,excepted_endpoints,16
jerboa_tfu,exceptions,6
jerboa_tfu,hold_slack_ns,-0.023267
jerboa_tfu,max_delays_ns,4.2
jerboa_tfu,period_ns,7.482
jerboa_tfu,power_mw,489.272
jerboa_tfu,setup_slack_ns,-2.67089
jerboa_tfu,synth_cells,101110
jerboa_tfu,timed_endpoints,39988
jerboa_tfu,wire_length_um,6.33484e+06
