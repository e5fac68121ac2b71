source flow/scripts/flow_util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(FLOW_INPUT)

# FILL
# Plain fill cells only: decap cells can break M1.b beside routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

flow_save
