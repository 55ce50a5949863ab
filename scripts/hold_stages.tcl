# Fast-corner hold endpoints and register clock arrivals of one database under one wire estimate

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set database [setting STAGES_ODB]
set estimate [setting STAGES_ESTIMATE]
set table_file [setting STAGES_TABLE]
set corners [setting PNR_CORNERS]
if {"fast" ni $corners} {
  error "PNR_CORNERS ($corners) has no fast corner"
}
if {$estimate ni {placement global_route guides spef}} {
  error "STAGES_ESTIMATE is $estimate, not placement, global_route, guides or spef"
}
set inputs [list $database]
if {$estimate eq "spef"} {
  set spef_fast [setting STAGES_SPEF]
  set spef_slow $spef_fast
  if {[info exists ::env(STAGES_SPEF_SLOW)] && $::env(STAGES_SPEF_SLOW) ne ""} {
    set spef_slow $::env(STAGES_SPEF_SLOW)
  }
  lappend inputs $spef_fast $spef_slow
}
set wires ""
if {[info exists ::env(STAGES_WIRES)] && $::env(STAGES_WIRES) ne ""} {
  set wires $::env(STAGES_WIRES)
  lappend inputs $wires
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# Database as the stages load it
source $::env(FLOW_DIR)/corners.tcl
read_db $database
estimate_parasitics -placement
read_tree_constraints
routing_layers
clock_wires

# Wire settings on trial replace the stage's own before the estimate
if {$wires ne ""} {
  source $wires
}

switch $estimate {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # M5 kept off the macro pin edges, as in the global route stage, whose
    # routes differ without it
    set block [ord::get_db_block]
    set strip [expr {round($::env(MACRO_PIN_STRIP) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lassign [$iterm getAvgXY] found pin_x pin_y
          break
        }
      }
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
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      $::env(GLOBAL_ROUTE_ADJUSTMENT)
    global_route -congestion_report_file [file rootname $table_file]_congestion.rpt
    estimate_parasitics -global_routing
  }
  guides {
    estimate_parasitics -global_routing
  }
  spef {
    foreach corner $corners {
      read_spef -corner $corner [expr {$corner eq "fast" ? $spef_fast : $spef_slow}]
    }
  }
}
report_stage_timing [file rootname [file tail $table_file]]

# Endpoint kinds
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  switch -- [lindex [split [sta::get_full_name $pin] /] end] {
    SI {return scan}
    D {return data}
  }
  return other
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set table [open $table_file.part w]
puts $table "# database $database estimate $estimate[expr {$wires eq "" ? "" : " wires $wires"}] corners $corners"

# Worst hold path of each endpoint and clock
# A register's path runs back through its clock pin, which is listed as the
# launch pin. A port is its own launch pin, and its arrival holds the clock
# arrival at the reference pin of its input delay.
set ends [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1]
set clock_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
  dict set clock_pins [get_full_name $pin] $pin
}
puts $table [join {end pin clock kind role slack_ps arrival_ps required_ps capture_ps crpr_ps margin_ps \
  capture_pin startpoint start_ps launch_pin launch_clock} \t]
foreach end $ends {
  set pin [$end pin]
  set path [$end path]
  set startpoint [$end startpoint]
  set launch_pin $startpoint
  if {![$startpoint is_top_level_port]} {
    set pins [$path pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $startpoint] + 1}]]
    dict set clock_pins [sta::get_full_name $launch_pin] $launch_pin
  }
  set capture_pin [[$end target_clk_path] pin]
  dict set clock_pins [sta::get_full_name $capture_pin] $capture_pin
  set capture [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
  puts $table [join [list end [sta::get_full_name $pin] [sta::get_name [$end target_clk]] [endpoint_kind $pin] \
    [$end check_role] [ps [$end slack]] [ps [$end data_arrival_time]] [ps [$end data_required_time]] [ps $capture] \
    [ps [$end crpr]] [ps [$end margin]] [sta::get_full_name $capture_pin] [sta::get_full_name $startpoint] \
    [ps [[$path start_path] arrival]] [sta::get_full_name $launch_pin] [sta::get_name [$end startpoint_clock]]] \t]
}

# Early and late arrival at every register clock pin and every pin that
# launches or captures a path, for each clock, by the transition at the pin.
# Times after a falling clock edge are taken back to that edge.
set edge_times [dict create]
foreach clock [all_clocks] {
  dict set edge_times "[get_name $clock] ^" 0.0
  dict set edge_times "[get_name $clock] v" [expr {[lindex [$clock waveform] 1] * 1e12}]
}
set rows 0
puts $table [join {arrival pin clock edge early_ps late_ps} \t]
dict for {name pin} $clock_pins {
  tee -variable text -quiet [list report_arrival -scene fast -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock clock_edge \
        rise_early rise_late fall_early fall_late]} {
      error "cannot read the arrival at $name: $line"
    }
    set offset [dict get $edge_times "$clock $clock_edge"]
    foreach edge {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early ne "---"} {
        puts $table [join [list arrival $name $clock $edge [format %.3f [expr {$early - $offset}]] \
          [format %.3f [expr {$late - $offset}]]] \t]
        incr rows
      }
    }
  }
}
puts $table "# endpoints [llength $ends] clock_arrivals $rows"
close $table
file rename -force $table_file.part $table_file
puts "hold endpoints at the fast corner: [llength $ends], clock pins: [dict size $clock_pins]"
