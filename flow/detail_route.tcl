# Detailed route, then a round of repair on its extracted wires
source $::env(FLOW_DIR)/corners.tcl
load_tree_stage 5_1_grt

routing_layers
clock_wires

# The database is kept under another name when violations are left, so that
# make does not take it for a finished stage
set violations [route_details $::env(REPORTS_DIR)/route_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  save_stage 5_2_route_failed
  error "$violations router violations left, see route_drc.rpt"
}
save_stage 5_2_route

# Extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
report_stage_timing 5_2_route
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/route_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/route_hold.txt
report_design_area
