name,figure,value
ouzel_dsch,bench_mdesc_per_s,255.9
ouzel_dsch,cell_area_um2,12212.7
ouzel_dsch,core_area_um2,32571.3
ouzel_dsch,die_area_um2,32973.1
ouzel_dsch,excepted_endpoints,162
ouzel_dsch,exceptions,6
ouzel_dsch,hold_slack_ns,0.013062
ouzel_dsch,max_delays_ns,1.111
ouzel_dsch,period_ns,1.111
ouzel_dsch,power_mw,146.936
ouzel_dsch,setup_slack_ns,0.026645
ouzel_dsch,synth_cells,71285
ouzel_dsch,timed_endpoints,59802
ouzel_dsch,wire_length_um,787078
ouzel_dsch_final,bench_mdesc_per_s,242.3
ouzel_dsch_final,cell_area_um2,13299.2
ouzel_dsch_final,core_area_um2,32571.3
ouzel_dsch_final,die_area_um2,32973.1
ouzel_dsch_final,excepted_endpoints,162
ouzel_dsch_final,exceptions,6
ouzel_dsch_final,hold_slack_ns,0.010415
ouzel_dsch_final,max_delays_ns,1.111
ouzel_dsch_final,period_ns,1.111
ouzel_dsch_final,power_mw,148.255
ouzel_dsch_final,setup_slack_ns,0.030791
ouzel_dsch_final,synth_cells,77407
ouzel_dsch_final,timed_endpoints,64630
ouzel_dsch_final,wire_length_um,819030
