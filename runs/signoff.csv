name,figure,value
echizen_pip,bench_fastpix_line_overhead,2
echizen_pip,bench_frame_cycles,8.29872e+06
echizen_pip,cell_area_um2,8117.81
echizen_pip,core_area_um2,18985
echizen_pip,die_area_um2,20266.2
echizen_pip,excepted_endpoints,24444
echizen_pip,exceptions,22
echizen_pip,hold_slack_ns,0.015635
echizen_pip,max_delays_ns,6.27
echizen_pip,period_ns,1
echizen_pip,power_mw,106.539
echizen_pip,setup_slack_ns,0.032348
echizen_pip,synth_cells,44989
echizen_pip,timed_endpoints,58430
echizen_pip,wire_length_um,306813
echizen_pip_1200,bench_fastpix_line_overhead,2
echizen_pip_1200,bench_frame_cycles,8.29872e+06
echizen_pip_1200,cell_area_um2,8231.26
echizen_pip_1200,core_area_um2,18985
echizen_pip_1200,die_area_um2,20266.2
echizen_pip_1200,excepted_endpoints,24444
echizen_pip_1200,exceptions,22
echizen_pip_1200,hold_slack_ns,0.015392
echizen_pip_1200,max_delays_ns,6.02
echizen_pip_1200,period_ns,0.833333
echizen_pip_1200,power_mw,114.47
echizen_pip_1200,setup_slack_ns,0.027977
echizen_pip_1200,synth_cells,46078
echizen_pip_1200,timed_endpoints,58430
echizen_pip_1200,wire_length_um,305599
