# ECO: a round of timing repair on the routed, filled database
source $::env(FLOW_DIR)/corners.tcl
load_tree_stage 6_final

routing_layers
clock_wires
read_spef $::env(ECO_SPEF)
report_stage_timing 7_0_before

set violations [repair_routed $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(REPORTS_DIR)/eco_drc.rpt]
puts "router violations: $violations"
if {$violations > 0} {
  save_stage 7_eco_failed
  error "$violations router violations left, see eco_drc.rpt"
}
check_placement -verbose
check_supplies

set eco $::env(ECO_DIR)/$::env(DESIGN_NAME)
file mkdir $::env(ECO_DIR)
save_stage 7_eco
write_db $eco.odb
write_def $eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco.v
write_sdc -digits 3 $eco.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco.spef
read_spef $eco.spef
report_stage_timing 7_eco
report_design_area
