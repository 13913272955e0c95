name,figure,value
npml12_lane,bench_decisions_per_cycle,48
npml12_lane,bench_latency_cycles,152
npml12_lane,bench_power_from_ns,620.361
npml12_lane,bench_power_to_ns,4491.52
npml12_lane,cell_area_um2,7150.99
npml12_lane,core_area_um2,205161
npml12_lane,die_area_um2,205161
npml12_lane,excepted_endpoints,184
npml12_lane,exceptions,8
npml12_lane,hold_slack_ns,0.013397
npml12_lane,max_delays_ns,10.903
npml12_lane,period_ns,0.903
npml12_lane,power_mw,572.863
npml12_lane,setup_slack_ns,0.058608
npml12_lane,synth_cells,26200
npml12_lane,timed_endpoints,54232
npml12_lane,wire_length_um,660075
npml12_tile,bench_decisions_per_cycle,48
npml12_tile,bench_latency_cycles,152
npml12_tile,bench_power_from_ns,620.361
npml12_tile,bench_power_to_ns,4491.52
npml12_tile,cell_area_um2,11785.8
npml12_tile,core_area_um2,17124.6
npml12_tile,die_area_um2,17262.7
npml12_tile,excepted_endpoints,0
npml12_tile,exceptions,2
npml12_tile,hold_slack_ns,0.01229
npml12_tile,period_ns,0.903
npml12_tile,power_mw,52.5439
npml12_tile,setup_slack_ns,0.004316
npml12_tile,synth_cells,75967
npml12_tile,timed_endpoints,50833
npml12_tile,wire_length_um,451647
npml_lane,bench_decisions_per_cycle,48
npml_lane,bench_latency_cycles,248
npml_lane,bench_power_from_ns,793.737
npml_lane,bench_power_to_ns,6210.83
npml_lane,cell_area_um2,7156.61
npml_lane,core_area_um2,156369
npml_lane,die_area_um2,156369
npml_lane,excepted_endpoints,184
npml_lane,exceptions,8
npml_lane,hold_slack_ns,0.012375
npml_lane,max_delays_ns,10.903
npml_lane,period_ns,0.903
npml_lane,power_mw,412.036
npml_lane,setup_slack_ns,0.07218
npml_lane,synth_cells,26658
npml_lane,timed_endpoints,55326
npml_lane,wire_length_um,616364
npml_tile,bench_decisions_per_cycle,48
npml_tile,bench_latency_cycles,248
npml_tile,bench_power_from_ns,793.737
npml_tile,bench_power_to_ns,6210.83
npml_tile,cell_area_um2,8596.91
npml_tile,core_area_um2,12227.6
npml_tile,die_area_um2,12345.2
npml_tile,excepted_endpoints,0
npml_tile,exceptions,2
npml_tile,hold_slack_ns,0.005716
npml_tile,period_ns,0.903
npml_tile,power_mw,37.1774
npml_tile,setup_slack_ns,0.014015
npml_tile,synth_cells,53228
npml_tile,timed_endpoints,39859
npml_tile,wire_length_um,324291
