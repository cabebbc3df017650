name,figure,value
fleurance_msd,bench_cycles_per_symbol,8
fleurance_msd,bench_lanes,4
fleurance_msd,cell_area_um2,781486
fleurance_msd,core_area_um2,4.41571e+06
fleurance_msd,die_area_um2,4.50688e+06
fleurance_msd,excepted_endpoints,378
fleurance_msd,exceptions,18
fleurance_msd,hold_slack_ns,0.136291
fleurance_msd,lane_cycles_per_symbol,32
fleurance_msd,max_delays_ns,71.111
fleurance_msd,metric_lanes,4
fleurance_msd,period_ns,11.111
fleurance_msd,power_mw,120.308
fleurance_msd,setup_slack_ns,0.4723
fleurance_msd,synth_cells,55255
fleurance_msd,timed_endpoints,46195
fleurance_msd,wire_length_um,2.88439e+06
