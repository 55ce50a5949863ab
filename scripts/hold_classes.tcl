# Hold repair cells of a routed layout, their paths, and their endpoints' slack before repair

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_table {path} {
  set file [open $path]
  set header [split [gets $file] \t]
  set rows {}
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc name_or_dash {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

# Port, macro, register or other cell at one end of a path, with its clock net
proc path_side {pin} {
  if {[get_property $pin is_port]} {
    return [list port - [get_full_name $pin] -]
  }
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  set pin_name [get_property $pin name]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return [list macro $master $pin_name -]
  }
  if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]} {
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock"]
    set net -
    if {[llength $clock_pin] == 1} {
      set net [name_or_dash [get_property $clock_pin net]]
    }
    return [list register $master $pin_name $net]
  }
  return [list other $master $pin_name -]
}

set step [setting HOLD_STEP]
source $::env(FLOW_DIR)/corners.tcl

# Paths through the hold cells of the layout under test
if {$step eq "paths"} {
  read_db [setting HOLD_ODB]
  estimate_parasitics -placement
  read_tree_constraints
  routing_layers
  read_spef -corner fast [setting HOLD_SPEF_FAST]
  read_spef -corner slow [setting HOLD_SPEF_SLOW]

  # Worst hold paths through each hold cell
  # A cell can pad several endpoints. Its worst path comes first, and up to
  # 20 more endpoints follow, one path each.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set table [open [setting HOLD_PATHS] w]
  puts $table [join {cell master area_um2 rank slack_ps startpoint start_type start_master start_pin start_clock_net
    endpoint end_type end_master end_pin end_clock_net start_clock end_clock} \t]
  set cells [get_cells -quiet hold*]
  set unpathed {}
  foreach inst $cells {
    set name [get_full_name $inst]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -sort_by_slack \
      -group_path_count 21 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      lappend unpathed $name
      puts $table [join [concat $name [$master getName] $area [lrepeat 14 -]] \t]
      continue
    }
    set rank 0
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set row [list $name [$master getName] $area $rank [format %.2f [get_property $path slack]]]
      lassign [path_side $start] start_type start_master start_pin start_net
      lassign [path_side $end] end_type end_master end_pin end_net
      lappend row [get_full_name $start] $start_type $start_master $start_pin $start_net
      lappend row [get_full_name $end] $end_type $end_master $end_pin $end_net
      lappend row [name_or_dash [get_property $path startpoint_clock]] [name_or_dash [get_property $path endpoint_clock]]
      puts $table [join $row \t]
      incr rank
    }
  }
  close $table
  puts "hold cells [llength $cells], without a timed hold path [llength $unpathed]"
  foreach name $unpathed {
    puts "no timed hold path through $name"
  }
  exit
}

# Slack before one stage's repair
# The database that the stage's hold repair started from is loaded, and the
# endpoints of the worst paths of that stage's cells are timed in it.
if {$step ne "before"} {
  error "HOLD_STEP must be paths or before, not '$step'"
}

# Endpoints of this stage's cells
set stage [setting HOLD_STAGE]
set stage_cells [dict create]
foreach row [read_table [setting HOLD_STAGES]] {
  if {[dict get $row stage_key] eq $stage} {
    dict set stage_cells [dict get $row cell] 1
  }
}
set endpoints {}
foreach row [read_table [setting HOLD_PATHS]] {
  if {[dict get $row rank] eq "0" && [dict exists $stage_cells [dict get $row cell]]} {
    lappend endpoints [dict get $row endpoint]
  }
}
set endpoints [lsort -unique $endpoints]

set out [open [setting HOLD_SLACKS] w]
puts $out [join {endpoint found slack_fast_ps slack_slow_ps} \t]
if {[dict size $stage_cells] == 0} {
  close $out
  puts "stage $stage added no hold cells"
  exit
}

read_db [setting HOLD_ODB]
estimate_parasitics -placement
read_tree_constraints
routing_layers
clock_wires

# The stage's own hold cells
# Called without instances, the buffer removal strips every buffer of the
# design, the clock tree included. It is called only with a list whose names
# all resolve, and the cell count must fall by exactly that list.
set block [ord::get_db_block]
set remove_file [open [setting HOLD_REMOVE]]
set remove_names [lsearch -all -inline -not [split [string trim [read $remove_file]] \n] {}]
close $remove_file
if {[llength $remove_names] > 0} {
  set remove_cells {}
  foreach name $remove_names {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "hold cell $name of stage $stage is not in [setting HOLD_ODB]"
    }
    lappend remove_cells $inst
  }
  set count_before [llength [$block getInsts]]
  remove_buffers $remove_cells
  set removed [expr {$count_before - [llength [$block getInsts]]}]
  if {$removed != [llength $remove_names]} {
    error "removing [llength $remove_names] hold cells took out $removed cells"
  }
  puts "hold cells taken out: $removed"
}

# Wires as the stage saw them before its hold repair
set parasitics [setting HOLD_PARASITICS]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
  # Macro pin strips kept off M5, as the global route stage keeps them
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {round($::env(MACRO_PIN_STRIP) * $dbu)}]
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
  global_route -congestion_report_file $::env(REPORTS_DIR)/hold_before_$stage.rpt
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  read_spef -corner fast [setting HOLD_SPEF_FAST]
  read_spef -corner slow [setting HOLD_SPEF_SLOW]
} else {
  error "HOLD_PARASITICS must be placement, global_route or spef, not '$parasitics'"
}
report_stage_timing hold_before_$stage

# Worst hold slack of each endpoint at each corner
set missing 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts $out [join [list $name 0 - -] \t]
    incr missing
    continue
  }
  set row [list $name 1]
  foreach corner {fast slow} {
    set path [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {[llength $path] == 0} {
      lappend row -
    } else {
      lappend row [format %.2f [get_property [lindex $path 0] slack]]
    }
  }
  puts $out [join $row \t]
}
close $out
puts "stage $stage: [llength $endpoints] endpoints, $missing not found"
