# Timing repair on the extracted wires of the detailed route
source $::env(FLOW_DIR)/corners.tcl
load_tree_stage 5_2_route

routing_layers
clock_wires

read_spef $::env(RESULTS_DIR)/5_2_route.spef
set violations [repair_routed 0 $::env(HOLD_MARGIN) $::env(REPORTS_DIR)/route_repair_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  save_stage 5_3_repair_failed
  error "$violations router violations left, see route_repair_drc.rpt"
}
check_placement -verbose
check_supplies
save_stage 5_3_repair

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_repair.spef
read_spef $::env(RESULTS_DIR)/5_3_repair.spef
report_stage_timing 5_3_repair
report_design_area
