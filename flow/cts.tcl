# Clock tree, then timing repair against the built tree
source $::env(FLOW_DIR)/corners.tcl
load_stage 3_4_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
routing_layers
clock_wires

# Macro clock pins on the register tree
# The tree builder gives macros on the root net a tree of their own, clocked
# well ahead of the flops, and hanging them on a leaf afterwards makes them
# late by the pin's 25 fF. Each one is given a buffer of its own beside the
# pin instead, which the builder balances as a gated branch, as it does for
# the reorder-buffer macros behind their clock gates.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]] == 0} {
      continue
    }
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $::env(MACRO_CLOCK_BUFFER_GAP) * $dbu}]
    } else {
      set x [expr {[$box xMax] + $::env(MACRO_CLOCK_BUFFER_GAP) * $dbu}]
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend macro_buffers [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) \
      -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock]
  }
}
puts "macro clock buffers: [llength $macro_buffers]"
detailed_placement

clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -apply_ndr half

# Port budgets from the built tree
read_tree_constraints
clock_wires
estimate_parasitics -placement
report_clock_latency -clock clk -digits 1

# Scan chains along the tree
source $::env(FLOW_DIR)/scan_order.tcl
order_scan_chains $::env(REPORTS_DIR)/scan_chains.txt
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_stage_timing 4_0_tree

# Macro clock arrivals against the registers'
proc report_macro_clocks {} {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_register_clock"] {
    puts [format "%-50s late %6.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
report_macro_clocks

# Timing repair
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set cells_setup [llength [$block getInsts]]

# Input buffers as delay cells
# Inputs have a minimum budget of 0 ps from the mean clock arrival, so a
# port whose first flops are clocked late needs delay in every bit. The
# port's own buffer takes the first part of it, the smallest delay cell
# that covers the miss, where the port's setup slack leaves room.
set delay_gain [dict create HB1xp67_ASAP7_75t_R 2 HB2xp67_ASAP7_75t_R 10 HB3xp67_ASAP7_75t_R 17 HB4xp67_ASAP7_75t_R 26]
set delayed_inputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set output [get_pins [$buffer getName]/Y]
  set hold [get_property $output slack_min]
  set setup [get_property $output slack_max]
  if {$hold eq "INF" || $hold >= $::env(HOLD_MARGIN) || $setup < $::env(SETUP_MARGIN) + 80} {
    continue
  }
  set choice HB4xp67_ASAP7_75t_R
  dict for {cell gain} $delay_gain {
    if {$gain >= $::env(HOLD_MARGIN) - $hold} {
      set choice $cell
      break
    }
  }
  replace_cell $buffer $choice
  incr delayed_inputs
}
puts "input buffers made delay cells: $delayed_inputs"
estimate_parasitics -placement

hold_repair $::env(HOLD_MARGIN)
set cells_hold [llength [$block getInsts]]
puts "cells added by setup repair [expr {$cells_setup - $cells_before}], by hold repair [expr {$cells_hold - $cells_setup}]"

detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_clock_latency -clock clk -digits 1
report_macro_clocks
report_stage_timing 4_1_cts

# Hold buffers by the pins at the end of their chains
set ends [dict create macro 0 scan 0 data 0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set target [$load getInst]
    if {![$load isInputSignal] || [string match hold* [$target getName]]} {
      continue
    }
    if {[[$target getMaster] isBlock]} {
      dict incr ends macro
    } elseif {[[$load getMTerm] getName] eq "SI"} {
      dict incr ends scan
    } else {
      dict incr ends data
    }
  }
}
puts "hold buffer chains end at: macro inputs [dict get $ends macro], scan inputs [dict get $ends scan], other inputs [dict get $ends data]"

# Hold into the macros at the fast corner
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $macro_inputs -group_path_count 3 \
  > $::env(REPORTS_DIR)/cts_macro_hold.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/cts_setup.txt
report_design_area
save_stage 4_1_cts
