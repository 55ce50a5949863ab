# Fill, then the final database, netlist, parasitics and constraints
source $::env(FLOW_DIR)/corners.tcl
load_tree_stage 5_3_repair

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# Database and DEF go first, since extraction drops the router's patches
set final $::env(FINAL_DIR)/$::env(DESIGN_NAME)
file mkdir $::env(FINAL_DIR)
save_stage 6_final
write_db $final.odb
write_def $final.def

# Netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER*} $final.v

# The constraints as read against the built tree, reference pins included
write_sdc -digits 3 $final.sdc

# ASAP7 has one set of extraction rules, so each corner's SPEF is the same
# extraction under the corner's name, as the hand-off lists one a corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {ss tt ff} {
  write_spef $final.$corner.spef
}
read_spef $final.ss.spef

report_stage_timing 6_final
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/final_electrical.txt
report_design_area

# Slew and load limits on the routed wires
# A miss takes the stage's results away, so that make does not take the
# layout for finished.
if {[file size $::env(REPORTS_DIR)/final_electrical.txt] > 0} {
  file delete $::env(RESULTS_DIR)/6_final.odb $::env(RESULTS_DIR)/6_final.def \
    $final.odb $final.def $final.v $final.sdc $final.ss.spef $final.tt.spef $final.ff.spef
  error "the routed design breaks slew or load limits, see final_electrical.txt"
}
