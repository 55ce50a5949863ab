# Electrical repair after placement
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
buffer_ports -inputs
repair_design

report_design_area
save_stage 3_3_repair
