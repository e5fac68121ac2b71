name,figure,value
dcc_quadrant,bench_decay_interval,4
dcc_quadrant,bench_event_rate,0.8888
dcc_quadrant,bench_hit_to_event_cycles,16
dcc_quadrant,bench_insert_rate,0.9983
dcc_quadrant,cell_area_um2,470797
dcc_quadrant,core_area_um2,994460
dcc_quadrant,die_area_um2,1.01231e+06
dcc_quadrant,excepted_endpoints,0
dcc_quadrant,exceptions,2
dcc_quadrant,hold_slack_ns,0.037313
dcc_quadrant,period_ns,7.299
dcc_quadrant,power_mw,16.654
dcc_quadrant,setup_slack_ns,-1.25019
dcc_quadrant,synth_cells,20352
dcc_quadrant,timed_endpoints,16456
dcc_quadrant,wire_length_um,2.11066e+06
dcc_top,bench_decay_interval,4
dcc_top,bench_event_rate,0.8888
dcc_top,bench_hit_to_event_cycles,16
dcc_top,bench_insert_rate,0.9983
dcc_top,cell_area_um2,581327
dcc_top,core_area_um2,5.85722e+06
dcc_top,die_area_um2,5.94215e+06
dcc_top,excepted_endpoints,415
dcc_top,exceptions,20
dcc_top,hold_slack_ns,0.055404
dcc_top,max_delays_ns,7.299
dcc_top,period_ns,7.299
dcc_top,power_mw,70.8762
dcc_top,setup_slack_ns,-0.229338
dcc_top,synth_cells,14957
dcc_top,timed_endpoints,19280
dcc_top,wire_length_um,2.6815e+06
