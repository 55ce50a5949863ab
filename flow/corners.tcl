# Corners and shared procedures of the stages from the clock tree on
# setup.tcl reads the slow libraries for a single corner. Here they are held
# back from it and read again under corner names, together with the fast and
# typical ones, for the corners that PNR_CORNERS lists.

set corner_libraries [dict create \
  slow [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] \
  typical [concat $::env(TYPICAL_LIB_FILES) $::env(MACRO_LIBS)] \
  fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)]]
set ::env(LIB_FILES) {}
set ::env(MACRO_LIBS) {}
source $::env(FLOW_DIR)/setup.tcl

define_corners {*}$::env(PNR_CORNERS)
foreach corner $::env(PNR_CORNERS) {
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# The fast libraries group the arcs of these cells differently from the slow
# ones, so a session with both corners drops one of their arcs at the fast
# corner. Repairs leave them out to keep hold timing whole there.
set_dont_use $::env(SPLIT_ARC_CELLS)

# Timing summary of a stage at every corner
proc report_stage_timing {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
  foreach corner $::env(PNR_CORNERS) {
    foreach {side name} {max setup min hold} {
      set scene [sta::find_scene $corner]
      set worst [sta::worst_slack_scene $scene $side]
      set total [sta::total_negative_slack_scene_cmd $scene $side]
      set line [format "%s %-7s %-5s worst %8.1f ps  total %10.1f ps" \
        $stage $corner $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
      puts $line
      puts $report $line
    }
  }
  close $report
}

# Hold repair
# Delay cells, which the platform bars, give a hop its delay in one cell
# rather than a string of buffers. They are freed for this repair alone.
# Hold cells must not take setup slack below the setup margin, or they
# land on the slowest paths of the block.
# The repair also resizes buffers into delay cells, whose weak drive can
# break the slew limit on a long net. Those nets are repaired after it, and
# ends that this pushes under the margin get buffers alone.
proc hold_repair {margin} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $::env(HOLD_DELAY_CELLS)
  repair_design
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
}

# Constraints against the built tree
# Once a port delay counts from a reference pin, the check in
# read_constraints reports each input that drives nothing (the unread
# address and response bits) as an unconstrained endpoint. Such a port starts
# no path, so here it alone is let through, and every other fault stops the
# stage as before.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  if {![catch {read_constraints} message]} {
    return
  }
  if {$message ne "unconstrained endpoints or unclocked registers"} {
    error $message
  }
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  set block [ord::get_db_block]
  set faults {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      if {[regexp {unconstrained endpoints} $line]} {
        continue
      }
      if {[string trim $line] ne ""} {
        lappend faults $line
      }
      continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getIoType] ne "INPUT"
        || ([$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] > 0)} {
      lappend faults "unconstrained endpoint $name"
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error $message
  }
}

# The first estimate builds the timing graph, which prints the corners'
# warnings on the arcs above. Done ahead of the constraints, it keeps them out
# of the constraint check, which stops on any warning.
proc load_tree_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  estimate_parasitics -placement
  read_tree_constraints
}

# Clock wires
# The platform prices clock wires at 51 ohm/um, which no clock layer has. The
# tree is routed on M5 and above, so the tree builder takes M5's values. The
# placement estimates price clock nets by their routing layers whatever is
# set here.
proc clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

proc routing_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Router violations, counted in the router's report
proc count_violations {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

proc route_details {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  return [count_violations $report]
}

# A cell's master, place and orientation, and a net's pins
proc layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

# One round of timing repair on a routed design
# Repairs read the extracted wires, which the caller has loaded, and every
# net whose pins changed or moved loses its wire and is routed again from new
# guides. Fill is taken out first and put back after.
proc repair_routed {setup_margin hold_margin report} {
  set block [ord::get_db_block]
  set filled [expr {[llength [get_cells -quiet -hierarchical FILLER_*]] > 0}]
  if {$filled} {
    remove_fillers
  }
  set before [layout_state]

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  hold_repair $hold_margin
  detailed_placement

  set after [layout_state]
  set touched [dict create]
  dict for {name now} [dict get $after inst] {
    if {[dict exists $before inst $name] && [dict get $before inst $name] eq $now} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} [dict get $after net] {
    if {![dict exists $before net $name] || [dict get $before net $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_routed.rpt

  set violations [route_details $report]
  if {$filled} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  return $violations
}
