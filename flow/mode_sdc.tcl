# Constraints of one sign-off mode, with each port budget's reference register resolved
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(FINAL_DIR)/$::env(DESIGN_NAME).ss.spef
read_tree_constraints
write_sdc -digits 3 $::env(MODE_SDC)
