# Setup at SS with the macros' late derate raised above the constraints'
# 1.10, on the routed layout and its extraction
set ::env(PNR_CORNERS) slow
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_tree_constraints
read_spef $::env(FINAL_DIR)/txg.ss.spef

set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeregfile_128x64}]
foreach factor $::env(MACRO_DERATES) {
  set_timing_derate -late $factor -cell_delay $macros
  puts "late macro derate $factor"
  report_worst_slack -max -digits 1
  report_checks -path_delay max -group_path_count 3 -format end
  set missed [sta::find_timing_paths -path_delay max -group_path_count 200000 -slack_max 0]
  puts "endpoints under zero: [llength $missed]"
}
