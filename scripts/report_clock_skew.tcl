# Spread of the core clock's arrival over its sinks at one corner
# Skew is taken as the spread of the latest rising arrival over every sink,
# flip-flops and macro clock pins alike. Clock gates are not sinks. One
# corner is loaded a session, as in sign-off.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set corner [setting SKEW_CORNER]
set clock_name [setting SKEW_CLOCK clk]
set limit [setting SKEW_LIMIT_PS]
if {![string is double -strict $limit] || $limit <= 0} {
  error "SKEW_LIMIT_PS must be a positive number of ps, not '$limit'"
}

foreach lef [setting SKEW_LEFS] {
  read_lef $lef
}
foreach lib [setting SKEW_LIBS] {
  read_liberty $lib
}
read_def [setting SKEW_DEF]

if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef $::env(SKEW_SPEF)
  set wires "extracted"
} else {
  source [setting SKEW_RC]
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# The port budgets count from the built tree
set ::clock_tree_built 1
read_sdc [setting SKEW_SDC]
set_propagated_clock [all_clocks]

# Sinks
# The register search misses macro clock pins with no register behind them
# in the Liberty model (the reorder buffer's write clock), so every clock
# pin of a macro is added by its Liberty port.
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set master [get_property $cell ref_name]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]]
    if {[llength $port] > 0 && [get_property [lindex $port 0] is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set arrivals {}
set flops 0
set macro_pins 0
dict for {name pin} $sinks {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no rising arrival of $clock_name at [get_full_name $pin]"
  }
  if {[string match fake* $master]} {
    incr macro_pins
  } else {
    incr flops
  }
  lappend arrivals [list $arrival $name]
}
if {$flops == 0 || $macro_pins == 0} {
  error "found $flops flop and $macro_pins macro clock pins of $clock_name; both must be there"
}

set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts "clock $clock_name, corner $corner, wires $wires"
puts [format "sinks %d (flops %d, macro clock pins %d)" [llength $arrivals] $flops $macro_pins]
puts "earliest sinks"
foreach entry [lrange $arrivals 0 4] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}
puts "latest sinks"
foreach entry [lrange $arrivals end-4 end] {
  puts [format "  %8.1f ps  %s" {*}$entry]
}
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "%s skew %s %.1f ps, limit %.1f ps" $verdict $corner $spread $limit]
if {$verdict ne "PASS"} {
  exit 1
}
