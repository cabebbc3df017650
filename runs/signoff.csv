name,figure,value
fleurance_msd,bench_cycles_per_symbol,8
fleurance_msd,bench_decision_feedback_cycles,8
fleurance_msd,bench_frequency_latency_cycles,16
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
fleurance_msd_capture,bench_frequency_latency_cycles,16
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
fleurance_msd_spares,bench_cycles_per_symbol,8
fleurance_msd_spares,bench_decision_feedback_cycles,8
fleurance_msd_spares,bench_frequency_latency_cycles,15
fleurance_msd_spares,bench_lanes,4
fleurance_msd_spares,cell_area_um2,801938
fleurance_msd_spares,core_area_um2,4.74605e+06
fleurance_msd_spares,die_area_um2,4.84055e+06
fleurance_msd_spares,die_aspect,1.49294
fleurance_msd_spares,excepted_endpoints,484
fleurance_msd_spares,exceptions,20
fleurance_msd_spares,hold_slack_ns,0.133738
fleurance_msd_spares,lane_cycles_per_symbol,32
fleurance_msd_spares,max_delays_ns,71.111
fleurance_msd_spares,metric_lanes,4
fleurance_msd_spares,period_ns,11.111
fleurance_msd_spares,power_mw,122.57
fleurance_msd_spares,setup_slack_ns,0.040619
fleurance_msd_spares,synth_cells,56203
fleurance_msd_spares,timed_endpoints,69160
fleurance_msd_spares,wire_length_um,3.20339e+06
fleurance_msd_west,bench_cycles_per_symbol,8
fleurance_msd_west,bench_decision_feedback_cycles,8
fleurance_msd_west,bench_frequency_latency_cycles,16
fleurance_msd_west,bench_lanes,4
fleurance_msd_west,cell_area_um2,794762
fleurance_msd_west,core_area_um2,4.74605e+06
fleurance_msd_west,die_area_um2,4.84055e+06
fleurance_msd_west,die_aspect,1.49294
fleurance_msd_west,excepted_endpoints,378
fleurance_msd_west,exceptions,20
fleurance_msd_west,hold_slack_ns,0.091712
fleurance_msd_west,lane_cycles_per_symbol,32
fleurance_msd_west,max_delays_ns,71.111
fleurance_msd_west,metric_lanes,4
fleurance_msd_west,period_ns,11.111
fleurance_msd_west,power_mw,124.651
fleurance_msd_west,setup_slack_ns,0.503468
fleurance_msd_west,synth_cells,55068
fleurance_msd_west,timed_endpoints,69289
fleurance_msd_west,wire_length_um,3.22151e+06
fleurance_msd_x8,bench_cycles_per_symbol,4
fleurance_msd_x8,bench_decision_feedback_cycles,4
fleurance_msd_x8,bench_frequency_latency_cycles,13
fleurance_msd_x8,bench_lanes,8
fleurance_msd_x8,cell_area_um2,1.23422e+06
fleurance_msd_x8,core_area_um2,5.6896e+06
fleurance_msd_x8,decision_feedback_cycles,4
fleurance_msd_x8,die_area_um2,5.79303e+06
fleurance_msd_x8,die_aspect,1.49379
fleurance_msd_x8,excepted_endpoints,484
fleurance_msd_x8,exceptions,20
fleurance_msd_x8,frequency_latency_cycles,16
fleurance_msd_x8,hold_slack_ns,0.116286
fleurance_msd_x8,max_delays_ns,71.111
fleurance_msd_x8,metric_lanes,8
fleurance_msd_x8,period_ns,11.111
fleurance_msd_x8,power_mw,177.202
fleurance_msd_x8,setup_slack_ns,0.411402
fleurance_msd_x8,symbol_cycles,4
fleurance_msd_x8,synth_cells,94802
fleurance_msd_x8,timed_endpoints,93538
fleurance_msd_x8,wire_length_um,5.44494e+06
