# Timing-driven global placement
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_2_scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/spares.tcl

check_macros
global_connect
check_supplies -floorplanning
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
save_stage 3_1_global
