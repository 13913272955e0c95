name,figure,value
npml_lane,bench_decisions_per_cycle,48
npml_lane,bench_latency_cycles,248
npml_lane,bench_power_from_ns,793.737
npml_lane,bench_power_to_ns,6210.83
npml_lane,cell_area_um2,8005.43
npml_lane,core_area_um2,161946
npml_lane,die_area_um2,161946
npml_lane,excepted_endpoints,180
npml_lane,exceptions,8
npml_lane,hold_slack_ns,0.012494
npml_lane,max_delays_ns,10.903
npml_lane,period_ns,0.903
npml_lane,power_mw,451.884
npml_lane,setup_slack_ns,0.110661
npml_lane,synth_cells,34607
npml_lane,timed_endpoints,54094
npml_lane,wire_length_um,601701
npml_tile,bench_decisions_per_cycle,48
npml_tile,bench_latency_cycles,248
npml_tile,bench_power_from_ns,793.737
npml_tile,bench_power_to_ns,6210.83
npml_tile,cell_area_um2,8961.57
npml_tile,core_area_um2,12756.7
npml_tile,die_area_um2,12874.3
npml_tile,excepted_endpoints,0
npml_tile,exceptions,2
npml_tile,hold_slack_ns,0.006936
npml_tile,period_ns,0.903
npml_tile,power_mw,41.2411
npml_tile,setup_slack_ns,0.009842
npml_tile,synth_cells,58532
npml_tile,timed_endpoints,39420
npml_tile,wire_length_um,338236
