name,figure,value
ouzel_dsch,bench_mdesc_per_s,260.1
ouzel_dsch,cell_area_um2,11660.9
ouzel_dsch,core_area_um2,32571.3
ouzel_dsch,die_area_um2,32973.1
ouzel_dsch,excepted_endpoints,162
ouzel_dsch,exceptions,6
ouzel_dsch,hold_slack_ns,0.011634
ouzel_dsch,max_delays_ns,1.111
ouzel_dsch,period_ns,1.111
ouzel_dsch,power_mw,146.046
ouzel_dsch,setup_slack_ns,0.027881
ouzel_dsch,synth_cells,67552
ouzel_dsch,timed_endpoints,57682
ouzel_dsch,wire_length_um,750560
