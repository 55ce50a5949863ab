# Hold slack of every endpoint at the fast corner, in a session set up as the flow's stages

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set final [setting CORRELATION_FINAL]
set table_file [setting CORRELATION_TABLE]
set corners [setting PNR_CORNERS]
if {"fast" ni $corners} {
  error "PNR_CORNERS ($corners) has no fast corner"
}
set spef_names [dict create slow ss typical tt fast ff]
set inputs [list $final.odb]
foreach corner $corners {
  lappend inputs $final.[dict get $spef_names $corner].spef
}
foreach file $inputs {
  if {![file exists $file]} {
    error "missing input $file"
  }
}

# Final database with the flow's constraints
source $::env(FLOW_DIR)/corners.tcl
read_db $final.odb
estimate_parasitics -placement
read_tree_constraints
routing_layers
foreach corner $corners spef [lrange $inputs 1 end] {
  read_spef -corner $corner $spef
}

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

# Worst hold path of each endpoint
# An endpoint captured by two clocks comes once for each, and the table
# keeps both rows. The reader takes the lower slack.
set ends [sta::find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1]
set table [open $table_file.part w]
puts $table [join {pin kind role slack_ps startpoint} \t]
foreach end $ends {
  set pin [$end pin]
  puts $table [join [list [sta::get_full_name $pin] [endpoint_kind $pin] [$end check_role] \
    [format %.3f [expr {[$end slack] * 1e12}]] [sta::get_full_name [get_property $end startpoint]]] \t]
}
puts $table "# endpoints [llength $ends] corners $corners"
close $table
file rename -force $table_file.part $table_file
puts "hold endpoints at the fast corner: [llength $ends]"
