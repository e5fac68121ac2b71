name,figure,value
dcc_quadrant,bench_decay_interval,4
dcc_quadrant,bench_event_rate,0.8888
dcc_quadrant,bench_hit_to_event_cycles,15
dcc_quadrant,bench_insert_rate,0.9983
dcc_quadrant,cell_area_um2,439466
dcc_quadrant,core_area_um2,994460
dcc_quadrant,die_area_um2,1.01231e+06
dcc_quadrant,excepted_endpoints,0
dcc_quadrant,exceptions,2
dcc_quadrant,hold_slack_ns,-0.258153
dcc_quadrant,period_ns,7.299
dcc_quadrant,power_mw,12.2715
dcc_quadrant,setup_slack_ns,-1.36052
dcc_quadrant,synth_cells,18724
dcc_quadrant,timed_endpoints,14860
dcc_quadrant,wire_length_um,2.02368e+06
