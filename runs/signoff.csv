name,figure,value
echizen_pip,bench_fastpix_line_overhead,2
echizen_pip,bench_frame_cycles,8.29872e+06
echizen_pip,cell_area_um2,8235.35
echizen_pip,core_area_um2,18985
echizen_pip,die_area_um2,20266.2
echizen_pip,excepted_endpoints,25004
echizen_pip,exceptions,22
echizen_pip,hold_slack_ns,0.013616
echizen_pip,max_delays_ns,6.27
echizen_pip,period_ns,1
echizen_pip,power_mw,47.034
echizen_pip,setup_slack_ns,0.04203
echizen_pip,synth_cells,44962
echizen_pip,timed_endpoints,59350
echizen_pip,wire_length_um,314376
echizen_pip_1200,bench_fastpix_line_overhead,2
echizen_pip_1200,bench_frame_cycles,8.29872e+06
echizen_pip_1200,cell_area_um2,8335.05
echizen_pip_1200,core_area_um2,18985
echizen_pip_1200,die_area_um2,20266.2
echizen_pip_1200,excepted_endpoints,25004
echizen_pip_1200,exceptions,22
echizen_pip_1200,hold_slack_ns,0.013638
echizen_pip_1200,max_delays_ns,6.02
echizen_pip_1200,period_ns,0.833333
echizen_pip_1200,power_mw,47.8246
echizen_pip_1200,setup_slack_ns,0.027078
echizen_pip_1200,synth_cells,45754
echizen_pip_1200,timed_endpoints,59350
echizen_pip_1200,wire_length_um,314601
echizen_pip_1200_eco,bench_fastpix_line_overhead,2
echizen_pip_1200_eco,bench_frame_cycles,8.29872e+06
echizen_pip_1200_eco,cell_area_um2,8266.85
echizen_pip_1200_eco,core_area_um2,18985
echizen_pip_1200_eco,die_area_um2,20266.2
echizen_pip_1200_eco,excepted_endpoints,24546
echizen_pip_1200_eco,exceptions,22
echizen_pip_1200_eco,hold_slack_ns,0.015392
echizen_pip_1200_eco,max_delays_ns,6.02
echizen_pip_1200_eco,period_ns,0.833333
echizen_pip_1200_eco,power_mw,115.068
echizen_pip_1200_eco,setup_slack_ns,0.027977
echizen_pip_1200_eco,synth_cells,46102
echizen_pip_1200_eco,timed_endpoints,58685
echizen_pip_1200_eco,wire_length_um,308860
echizen_pip_1200_metal_eco,bench_fastpix_line_overhead,2
echizen_pip_1200_metal_eco,bench_frame_cycles,8.29872e+06
echizen_pip_1200_metal_eco,cell_area_um2,8281.13
echizen_pip_1200_metal_eco,core_area_um2,18985
echizen_pip_1200_metal_eco,die_area_um2,20266.2
echizen_pip_1200_metal_eco,excepted_endpoints,24634
echizen_pip_1200_metal_eco,exceptions,22
echizen_pip_1200_metal_eco,hold_slack_ns,0.012761
echizen_pip_1200_metal_eco,max_delays_ns,6.02
echizen_pip_1200_metal_eco,period_ns,0.833333
echizen_pip_1200_metal_eco,power_mw,48.2065
echizen_pip_1200_metal_eco,setup_slack_ns,0.035914
echizen_pip_1200_metal_eco,synth_cells,45268
echizen_pip_1200_metal_eco,timed_endpoints,58815
echizen_pip_1200_metal_eco,wire_length_um,318516
echizen_pip_compact,bench_fastpix_line_overhead,2
echizen_pip_compact,bench_frame_cycles,8.29872e+06
echizen_pip_compact,cell_area_um2,8255.28
echizen_pip_compact,core_area_um2,16524
echizen_pip_compact,die_area_um2,17720.2
echizen_pip_compact,excepted_endpoints,25004
echizen_pip_compact,exceptions,22
echizen_pip_compact,hold_slack_ns,0.014707
echizen_pip_compact,max_delays_ns,6.27
echizen_pip_compact,period_ns,1
echizen_pip_compact,power_mw,46.9699
echizen_pip_compact,setup_slack_ns,0.036096
echizen_pip_compact,synth_cells,44962
echizen_pip_compact,timed_endpoints,59350
echizen_pip_compact,wire_length_um,303412
echizen_pip_eco,bench_fastpix_line_overhead,2
echizen_pip_eco,bench_frame_cycles,8.29872e+06
echizen_pip_eco,cell_area_um2,8162.39
echizen_pip_eco,core_area_um2,18985
echizen_pip_eco,die_area_um2,20266.2
echizen_pip_eco,excepted_endpoints,24546
echizen_pip_eco,exceptions,22
echizen_pip_eco,hold_slack_ns,0.014355
echizen_pip_eco,max_delays_ns,6.27
echizen_pip_eco,period_ns,1
echizen_pip_eco,power_mw,107.074
echizen_pip_eco,setup_slack_ns,0.03179
echizen_pip_eco,synth_cells,45965
echizen_pip_eco,timed_endpoints,58685
echizen_pip_eco,wire_length_um,310491
echizen_pip_metal_eco,bench_fastpix_line_overhead,2
echizen_pip_metal_eco,bench_frame_cycles,8.29872e+06
echizen_pip_metal_eco,cell_area_um2,8291.65
echizen_pip_metal_eco,core_area_um2,18985
echizen_pip_metal_eco,die_area_um2,20266.2
echizen_pip_metal_eco,excepted_endpoints,24634
echizen_pip_metal_eco,exceptions,22
echizen_pip_metal_eco,hold_slack_ns,0.014364
echizen_pip_metal_eco,max_delays_ns,6.27
echizen_pip_metal_eco,period_ns,1
echizen_pip_metal_eco,power_mw,47.077
echizen_pip_metal_eco,setup_slack_ns,0.042714
echizen_pip_metal_eco,synth_cells,44558
echizen_pip_metal_eco,timed_endpoints,58815
echizen_pip_metal_eco,wire_length_um,318178
