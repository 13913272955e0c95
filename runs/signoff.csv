name,figure,value
npml_tile,bench_decisions_per_cycle,48
npml_tile,bench_latency_cycles,248
npml_tile,bench_power_from_ns,793.737
npml_tile,bench_power_to_ns,6210.83
npml_tile,cell_area_um2,8963.08
npml_tile,core_area_um2,12756.7
npml_tile,die_area_um2,12874.3
npml_tile,excepted_endpoints,0
npml_tile,exceptions,2
npml_tile,hold_slack_ns,0.010391
npml_tile,period_ns,0.903
npml_tile,power_mw,41.0694
npml_tile,setup_slack_ns,0.014968
npml_tile,synth_cells,58532
npml_tile,timed_endpoints,39420
npml_tile,wire_length_um,338008
