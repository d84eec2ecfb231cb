name,figure,value
ouzel_dsch,bench_mdesc_per_s,258.2
ouzel_dsch,cell_area_um2,12155.5
ouzel_dsch,core_area_um2,32571.3
ouzel_dsch,die_area_um2,32973.1
ouzel_dsch,excepted_endpoints,162
ouzel_dsch,exceptions,6
ouzel_dsch,hold_slack_ns,0.012786
ouzel_dsch,max_delays_ns,1.111
ouzel_dsch,period_ns,1.111
ouzel_dsch,power_mw,146.606
ouzel_dsch,setup_slack_ns,0.05234
ouzel_dsch,synth_cells,70147
ouzel_dsch,timed_endpoints,59610
ouzel_dsch,wire_length_um,769788
ouzel_dsch_final,bench_mdesc_per_s,243.8
ouzel_dsch_final,cell_area_um2,13259.9
ouzel_dsch_final,core_area_um2,32571.3
ouzel_dsch_final,die_area_um2,32973.1
ouzel_dsch_final,excepted_endpoints,162
ouzel_dsch_final,exceptions,6
ouzel_dsch_final,hold_slack_ns,0.008509
ouzel_dsch_final,max_delays_ns,1.111
ouzel_dsch_final,period_ns,1.111
ouzel_dsch_final,power_mw,147.796
ouzel_dsch_final,setup_slack_ns,0.043536
ouzel_dsch_final,synth_cells,76455
ouzel_dsch_final,timed_endpoints,64438
ouzel_dsch_final,wire_length_um,828667
