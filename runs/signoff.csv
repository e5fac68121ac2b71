name,figure,value
dcc_quadrant,bench_decay_interval,4
dcc_quadrant,bench_event_rate,0.8888
dcc_quadrant,bench_hit_to_event_cycles,15
dcc_quadrant,bench_insert_rate,0.9983
dcc_quadrant,hold_slack_ns,0.017165
dcc_quadrant,period_ns,7.299
dcc_quadrant,power_mw,11.6502
dcc_quadrant,setup_slack_ns,-4.36454
dcc_quadrant,synth_cells,18724
