name,figure,value
ouzel_dsch,bench_mdesc_per_s,258.2
ouzel_dsch,cell_area_um2,12736.5
ouzel_dsch,core_area_um2,32571.3
ouzel_dsch,die_area_um2,32973.1
ouzel_dsch,excepted_endpoints,162
ouzel_dsch,exceptions,6
ouzel_dsch,hold_slack_ns,0.013277
ouzel_dsch,max_delays_ns,1.111
ouzel_dsch,period_ns,1.111
ouzel_dsch,power_mw,148.009
ouzel_dsch,setup_slack_ns,0.061204
ouzel_dsch,synth_cells,73409
ouzel_dsch,timed_endpoints,60946
ouzel_dsch,wire_length_um,827010
ouzel_dsch_final,bench_mdesc_per_s,244.3
ouzel_dsch_final,cell_area_um2,14054.5
ouzel_dsch_final,core_area_um2,32571.3
ouzel_dsch_final,die_area_um2,32973.1
ouzel_dsch_final,excepted_endpoints,162
ouzel_dsch_final,exceptions,6
ouzel_dsch_final,hold_slack_ns,0.01348
ouzel_dsch_final,max_delays_ns,1.111
ouzel_dsch_final,period_ns,1.111
ouzel_dsch_final,power_mw,148.91
ouzel_dsch_final,setup_slack_ns,0.013864
ouzel_dsch_final,synth_cells,80435
ouzel_dsch_final,timed_endpoints,65930
ouzel_dsch_final,wire_length_um,878862
