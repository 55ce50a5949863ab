# Liberty timing view of the routed block at one corner
source $::env(FLOW_DIR)/corners.tcl

# The view is read beside the top's own drivers, so the block's constraints
# go in without set_driving_cell, which would count a port buffer into every
# arc of the clock and the inputs.
set constraints [open $::env(PNR_SDC)]
set lines [split [read $constraints] "\n"]
close $constraints
set undriven $::env(RESULTS_DIR)/views_undriven.sdc
set file [open $undriven w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $file $line
  }
}
close $file
set ::env(PNR_SDC) $undriven
load_tree_stage 6_final

set corner [lindex $::env(PNR_CORNERS) 0]
set name [dict get {slow ss typical tt fast ff} $corner]
set final $::env(FINAL_DIR)/$::env(DESIGN_NAME)
read_spef $final.$name.spef
report_stage_timing view_$name
write_timing_model -library_name $::env(DESIGN_NAME)_$name -cell_name $::env(DESIGN_NAME) $final.$name.lib
