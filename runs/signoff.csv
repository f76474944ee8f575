name,figure,value
echizen_pip,bench_fastpix_line_overhead,2
echizen_pip,bench_frame_cycles,8.29872e+06
echizen_pip,cell_area_um2,8119.14
echizen_pip,core_area_um2,18985
echizen_pip,die_area_um2,20266.2
echizen_pip,excepted_endpoints,24488
echizen_pip,exceptions,22
echizen_pip,hold_slack_ns,0.008931
echizen_pip,max_delays_ns,6.27
echizen_pip,period_ns,1
echizen_pip,power_mw,106.637
echizen_pip,setup_slack_ns,0.032864
echizen_pip,synth_cells,44953
echizen_pip,timed_endpoints,58538
echizen_pip,wire_length_um,300993
