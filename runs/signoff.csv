name,figure,value
demotion_engine,bench_copy_lines_per_kcycle,981
demotion_engine,bench_round_trip_cycles,5
demotion_engine,bench_sweep_cycles,4102
demotion_engine,cell_area_um2,11656.5
demotion_engine,core_area_um2,55139
demotion_engine,die_area_um2,56162.2
demotion_engine,excepted_endpoints,856
demotion_engine,exceptions,8
demotion_engine,hold_slack_ns,0.005289
demotion_engine,max_delays_ns,0.8
demotion_engine,period_ns,0.8
demotion_engine,power_mw,239.703
demotion_engine,setup_slack_ns,0.013038
demotion_engine,synth_cells,73079
demotion_engine,timed_endpoints,69486
demotion_engine,wire_length_um,719481
demotion_engine_16,bench_copy_lines_per_kcycle,981
demotion_engine_16,bench_round_trip_cycles,5
demotion_engine_16,bench_sweep_cycles,2054
demotion_engine_16,cell_area_um2,8913.09
demotion_engine_16,core_area_um2,33329.7
demotion_engine_16,die_area_um2,34126.3
demotion_engine_16,die_aspect,1.1984
demotion_engine_16,excepted_endpoints,856
demotion_engine_16,exceptions,8
demotion_engine_16,hold_slack_ns,0.007574
demotion_engine_16,max_delays_ns,0.893
demotion_engine_16,period_ns,0.893
demotion_engine_16,power_mw,151.278
demotion_engine_16,setup_slack_ns,0.03809
demotion_engine_16,synth_cells,51734
demotion_engine_16,timed_endpoints,55582
demotion_engine_16,wire_length_um,550319
demotion_engine_eco,bench_copy_lines_per_kcycle,981
demotion_engine_eco,bench_round_trip_cycles,5
demotion_engine_eco,bench_sweep_cycles,4102
demotion_engine_eco,cell_area_um2,12287.9
demotion_engine_eco,core_area_um2,55139
demotion_engine_eco,die_area_um2,56162.2
demotion_engine_eco,excepted_endpoints,824
demotion_engine_eco,exceptions,8
demotion_engine_eco,hold_slack_ns,0.011695
demotion_engine_eco,max_delays_ns,0.893
demotion_engine_eco,period_ns,0.893
demotion_engine_eco,power_mw,368.485
demotion_engine_eco,setup_slack_ns,0.0184
demotion_engine_eco,synth_cells,78093
demotion_engine_eco,timed_endpoints,68822
demotion_engine_eco,wire_length_um,715658
