# Global route on M2 to M7, then timing repair on its wires
source $::env(FLOW_DIR)/corners.tcl
load_tree_stage 4_1_cts

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
routing_layers
clock_wires

# Macro pin edges
# Each macro pin is a 24 nm square of M4 at the macro's edge, with the
# macro's own M4 supply stripes ending 24 nm further in. A via dropped onto a
# pin from an M5 track inside the edge brings metal within spacing of those
# stripes, so M5 is kept off a strip along every pin edge and the pins are
# entered along M4 from outside.
set strip [expr {round($::env(MACRO_PIN_STRIP) * $dbu)}]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set clock [lindex [lmap iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set iterm
  }] 0]
  lassign [$clock getAvgXY] found pin_x pin_y
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set edge [$box xMin]
    set inside [expr {$edge + $strip}]
  } else {
    set edge [$box xMax]
    set inside [expr {$edge - $strip}]
  }
  odb::dbObstruction_create $block $m5 [expr {min($edge, $inside)}] [$box yMin] \
    [expr {max($edge, $inside)}] [$box yMax]
}

# The NoC blockages from the floorplan already take every third M7 track, so
# M7 gets no further cut beyond the platform's share.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(GLOBAL_ROUTE_ADJUSTMENT)

# The route stops with an error where an edge needs more tracks than it has.
# Edges over the capacity left after the adjustment are listed in the report
# and counted here.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
puts "gcell edges over the adjusted capacity: [count_violations $::env(REPORTS_DIR)/congestion.rpt]"

# Estimates from the extraction rules
# With the platform's wire values alone, the clock trunks' global routes
# read 34 to 38 ps more latency at FF than their extraction, and the stage
# repaired hold that the routed design does not miss.
source $::env(ESTIMATE_RULES_TCL)
estimate_parasitics -global_routing
report_stage_timing 5_0_global

# Repair on routed estimates
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
hold_repair $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
puts "gcell edges over the adjusted capacity: [count_violations $::env(REPORTS_DIR)/congestion_repair.rpt]"

check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage_timing 5_1_global
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/global_route_setup.txt
report_design_area
save_stage 5_1_grt
