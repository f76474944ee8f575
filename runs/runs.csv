run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
first_placement,c0b67db,7_detail_place,40.4,0,-,0.0996,-,8067,60.3,first_placement.rst
route_drc,4c00e0f,11_eco,28.7,0,16.0,-,0,8123,61.7,route_drc.rst
first_signoff,8853356,12_final,35.9,0,11.9,-,0,8142,-,first_signoff.rst
signoff_second,cb4987c,12_final,41.0,0,15.1,-,0,8185,62.3,signoff_second.rst
signoff_third,033a26b,12_final,58.9,0,15.4,-,0,8117,62.0,signoff_third.rst
signoff_fourth,c059510,12_final,32.9,0,8.9,-,0,8119,62.1,signoff_fourth.rst
offset_check_fault,c059510,12_final,-,-,-,-,-,-,-,offset_check_fault.rst
rtl_check_placed,5b2e141,7_detail_place,-,-,-,-,-,-,-,rtl_check.rst
rtl_check_routed,5b2e141,12_final,36.5,0,15.8,-,0,8102,-,rtl_check.rst
rtl_check_second,32e55dd,12_final,-,-,-,-,-,-,-,rtl_check.rst
signoff_fifth,38bac43,12_final,37.6,0,15.2,-,0,8138,61.9,signoff_fifth.rst
bench_period_fault,227205c,bench,-,-,-,-,-,-,-,bench_period_fault.rst
g1200_release_at_833ps,38bac43,12_final,-128.5,-13198.7,-,-,-,-,-,grade_1200_start.rst
g1200_first_placement,227205c,7_detail_place,36.6,0,-7.2,-,-,-,61.0,grade_1200_start.rst
g1200_first_signoff,227205c,12_final,27.3,0,14.5,-,0,8204.7,62.5,grade_1200_signoff.rst
release_1_1_1000,9624f9d,12_final,37.6,0,15.2,-,0,8138.5,61.9,release_1_1.rst
release_1_1_1200,9624f9d,12_final,27.3,0,14.5,-,0,8204.7,62.5,release_1_1.rst
drc1200_seeds,9624f9d,12_final,-,-,-,-,0,-,-,drc_coverage.rst
xstate_trace,4254645,bench,-,-,-,-,-,-,-,xstate_trace.rst
inset_default_1000,bf53059,12_final,32.3,0,15.6,-,-,-,-,xstate_trace.rst
inset_default_1200,bf53059,12_final,28.0,0,15.4,-,-,-,-,xstate_trace.rst
xstate_fault,bf53059,bench,-,-,-,-,-,-,-,xstate_fault.rst
whole_frame_fault,bf53059,bench,-,-,-,-,-,-,-,whole_frame.rst
mutant_tests,d31ec03,bench,-,-,-,-,-,-,-,mutant_tests.rst
release_1_2_1000,37e1bc4,12_final,32.3,0,15.6,-,0,8117.8,62.0,release_1_2.rst
release_1_2_1200,37e1bc4,12_final,28.0,0,15.4,-,0,8231.3,62.6,release_1_2.rst
eco_trial_1,7b3cad1,eco 12_final,32.0,0,15.6,-,0,8155.4,-,eco_trials.rst
eco_trial_3,475263f,eco 12_final,30.3,0,13.1,-,-,-,-,eco_trials.rst
release_1_3_1000,ee9a173,eco 12_final,31.8,0,14.4,-,0,8162.4,-,release_1_3.rst
release_1_3_1200,ee9a173,eco 12_final,28.0,0,15.4,-,0,8266.8,-,release_1_3.rst
gating_trial_1000,6b9c18d,12_final,32.7,0,14.8,-,0,8163.6,-,release_2_0.rst
release_2_0_1000,33113ec,12_final,24.8,0,12.6,-,0,8145.0,62.2,release_2_0.rst
release_2_0_1200,33113ec,12_final,32.3,0,14.5,-,0,8238.8,62.7,release_2_0.rst
clock_tree_feed_1000,5aac0f8,12_final,36.2,0,15.1,-,0,-,-,clock_tree_feed.rst
clock_tree_feed_1200,5aac0f8,12_final,27.6,0,15.1,-,0,-,-,clock_tree_feed.rst
release_2_1_1000,74b4a34,12_final,42.7,0,14.4,-,0,8291.6,63.0,release_2_1.rst
release_2_1_1200,74b4a34,12_final,35.9,0,12.8,-,0,8281.1,62.9,release_2_1.rst
release_2_2_1000,6da3fc9,metal eco 12_final,42.7,0,14.4,-,0,8291.6,63.0,release_2_2.rst
release_2_2_1200,6da3fc9,metal eco 12_final,35.9,0,12.8,-,0,8281.1,62.9,release_2_2.rst
compact_first_floorplan,da84b42,9_repair global route,36.1,0,9.9,0.0990,-,8219.6,71.9,compact_floorplan.rst
compact_development,da84b42,12_final,55.8,0,14.1,-,0,8309.5,71.9,compact_floorplan.rst
release_2_3_compact,4843382,12_final,55.8,0,14.1,-,0,8309.5,71.9,release_2_3.rst
L1_echizen_pip,8d9c5f1,12_final,42.7,0,14.4,-,0,8291.6,63.0,release_2_4.rst
L1_echizen_pip_metal_eco,8d9c5f1,metal eco 12_final (sign-off run killed),-,-,-,-,-,-,-,release_2_4.rst
L1_echizen_pip_1200,8d9c5f1,12_final,35.9,0,12.8,-,0,8281.1,62.9,release_2_4.rst
L1_echizen_pip_1200_metal_eco,8d9c5f1,metal eco 12_final,35.9,0,12.8,-,0,8281.1,62.9,release_2_4.rst
L1_echizen_pip_compact,8d9c5f1,12_final,55.8,0,14.1,-,0,8309.5,71.9,release_2_4.rst
L2_echizen_pip,8b2bd2f,12_final,42.7,0,14.4,-,0,8291.6,63.0,release_2_4.rst
L2_echizen_pip_1200,8b2bd2f,12_final,35.9,0,12.8,-,0,8281.1,62.9,release_2_4.rst
T1_echizen_pip,9417a23,11_eco,33.9,0,15.3,-,0,-,-,release_2_4.rst
T1_echizen_pip_1200,9417a23,11_eco,40.0,0,16.0,-,0,-,-,release_2_4.rst
T1_echizen_pip_compact,9417a23,11_eco,30.4,0,15.0,-,0,-,-,release_2_4.rst
L3_echizen_pip,b6cf10d,12_final,39.6,0,13.5,-,0,8239.3,62.7,release_2_4.rst
L3_echizen_pip_1200,b6cf10d,12_final,46.4,0,15.6,-,0,8459.0,63.8,release_2_4.rst
L3_echizen_pip_compact,b6cf10d,12_final,38.4,0,12.1,-,0,8241.7,72.0,release_2_4.rst
T2_echizen_pip,2bdbb89,11_eco,28.4,0,15.1,-,0,-,-,release_2_4.rst
T2_echizen_pip_1200,2bdbb89,11_eco,49.4,0,15.0,-,0,-,-,release_2_4.rst
L4_echizen_pip,5f68bdf,12_final,37.8,0,15.0,-,0,8312.8,63.1,release_2_4.rst
L4_echizen_pip_1200,5f68bdf,12_final,55.1,0,13.5,-,0,8339.0,63.2,release_2_4.rst
L4_echizen_pip_compact,5f68bdf,12_final,38.4,0,12.1,-,0,8241.7,72.0,release_2_4.rst
L5_echizen_pip,25ba308,12_final,42.4,0,14.5,-,0,8320.3,63.1,release_2_5.rst
L5_echizen_pip_1200,25ba308,12_final,36.1,0,14.3,-,0,8485.9,64.0,release_2_5.rst
L5_echizen_pip_compact,25ba308,12_final,36.1,0,9.1,-,0,8279.0,72.2,release_2_5.rst
L6_echizen_pip,761f0fe,12_final,42.0,0,13.6,-,0,8235.4,62.7,release_2_6.rst
L6_echizen_pip_1200,761f0fe,12_final,27.1,0,13.6,-,0,8335.1,63.2,release_2_6.rst
L6_echizen_pip_compact,761f0fe,12_final,36.1,0,14.7,-,0,8255.3,72.1,release_2_6.rst
