name,figure,value
demotion_engine,cell_area_um2,13314.9
demotion_engine,core_area_um2,55139
demotion_engine,die_area_um2,56162.2
demotion_engine,hold_slack_ns,0.011524
demotion_engine,period_ns,0.893
demotion_engine,setup_slack_ns,0.039158
demotion_engine,synth_cells,73146
demotion_engine,wire_length_um,688068
