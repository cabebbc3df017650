name,figure,value
fleurance_msd,bench_cycles_per_symbol,8
fleurance_msd,bench_decision_feedback_cycles,8
fleurance_msd,bench_lanes,4
fleurance_msd,cell_area_um2,794565
fleurance_msd,core_area_um2,4.74605e+06
fleurance_msd,die_area_um2,4.84055e+06
fleurance_msd,die_aspect,1.49294
fleurance_msd,excepted_endpoints,378
fleurance_msd,exceptions,18
fleurance_msd,hold_slack_ns,0.091881
fleurance_msd,lane_cycles_per_symbol,32
fleurance_msd,max_delays_ns,71.111
fleurance_msd,metric_lanes,4
fleurance_msd,period_ns,11.111
fleurance_msd,power_mw,124.919
fleurance_msd,setup_slack_ns,0.503518
fleurance_msd,synth_cells,55964
fleurance_msd,timed_endpoints,46201
fleurance_msd,wire_length_um,3.22051e+06
fleurance_msd_capture,bench_cycles_per_symbol,8
fleurance_msd_capture,bench_decision_feedback_cycles,8
fleurance_msd_capture,bench_lanes,4
fleurance_msd_capture,cell_area_um2,794565
fleurance_msd_capture,core_area_um2,4.74605e+06
fleurance_msd_capture,die_area_um2,4.84055e+06
fleurance_msd_capture,die_aspect,1.49294
fleurance_msd_capture,excepted_endpoints,378
fleurance_msd_capture,exceptions,20
fleurance_msd_capture,hold_slack_ns,0.091881
fleurance_msd_capture,lane_cycles_per_symbol,32
fleurance_msd_capture,max_delays_ns,71.111
fleurance_msd_capture,metric_lanes,4
fleurance_msd_capture,period_ns,11.111
fleurance_msd_capture,power_mw,124.919
fleurance_msd_capture,setup_slack_ns,0.503518
fleurance_msd_capture,synth_cells,55964
fleurance_msd_capture,timed_endpoints,69289
fleurance_msd_capture,wire_length_um,3.22051e+06
