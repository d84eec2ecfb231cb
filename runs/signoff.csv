name,figure,value
ouzel_dsch,bench_mdesc_per_s,258.2
ouzel_dsch,cell_area_um2,12149.6
ouzel_dsch,core_area_um2,32571.3
ouzel_dsch,die_area_um2,32973.1
ouzel_dsch,excepted_endpoints,162
ouzel_dsch,exceptions,6
ouzel_dsch,hold_slack_ns,0.009938
ouzel_dsch,max_delays_ns,1.111
ouzel_dsch,period_ns,1.111
ouzel_dsch,power_mw,146.537
ouzel_dsch,setup_slack_ns,0.032247
ouzel_dsch,synth_cells,70147
ouzel_dsch,timed_endpoints,59610
ouzel_dsch,wire_length_um,768774
