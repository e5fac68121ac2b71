run,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,date,commit,note
q-place-1,dcc_quadrant,detail_place,-2.373,-171.8,-0.609,,,283828,2026-12-25,b07f31b,"evaluator ranking in one cycle; sweep path from the read register"
q-place-2,dcc_quadrant,detail_place,-1.283,-65.019,-0.592,,,285309,2026-12-25,c8e6df3,"window of six; ranking by timestamp beside the age subtracts"
q-place-3,dcc_quadrant,detail_place,-0.148,-0.557,-0.599,,,285309,2026-12-25,8f3cc03,"window test by two bound compares"
top-floorplan-1,dcc_top,power_grid,,,,,,,2026-12-25,16bd198,"die 3447.36 x 1723.68 um; corridor worst cut 733 of 1495 tracks"
