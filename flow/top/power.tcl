source flow/scripts/flow_util.tcl
flow_open

source $::env(PDN_TCL)
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save
