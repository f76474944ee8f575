name,figure,value
echizen_pip,bench_fastpix_line_overhead,2
echizen_pip,bench_frame_cycles,8.29872e+06
echizen_pip,cell_area_um2,8138.45
echizen_pip,core_area_um2,18985
echizen_pip,die_area_um2,20266.2
echizen_pip,excepted_endpoints,24444
echizen_pip,exceptions,22
echizen_pip,hold_slack_ns,0.015241
echizen_pip,max_delays_ns,6.27
echizen_pip,period_ns,1
echizen_pip,power_mw,106.583
echizen_pip,setup_slack_ns,0.037611
echizen_pip,synth_cells,44914
echizen_pip,timed_endpoints,58430
echizen_pip,wire_length_um,310679
echizen_pip_1200,bench_fastpix_line_overhead,2
echizen_pip_1200,bench_frame_cycles,8.29872e+06
echizen_pip_1200,cell_area_um2,8204.69
echizen_pip_1200,core_area_um2,18985
echizen_pip_1200,die_area_um2,20266.2
echizen_pip_1200,excepted_endpoints,24444
echizen_pip_1200,exceptions,22
echizen_pip_1200,hold_slack_ns,0.01452
echizen_pip_1200,max_delays_ns,6.02
echizen_pip_1200,period_ns,0.833333
echizen_pip_1200,power_mw,106.713
echizen_pip_1200,setup_slack_ns,0.02731
echizen_pip_1200,synth_cells,46234
echizen_pip_1200,timed_endpoints,58430
echizen_pip_1200,wire_length_um,314548
