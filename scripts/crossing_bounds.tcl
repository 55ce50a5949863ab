# Every path between two clocks, and every path from a reset port, with its check
# Each row is one startpoint and endpoint: the side (max or min), the launch
# and capture clocks, whether a delay bound or the clocks set the check, and
# the slack. Two SDCs that state the same crossings give the same rows.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach lib [setting BOUNDS_LIBS] {
  read_liberty $lib
}
read_db [setting BOUNDS_ODB]
read_spef [setting BOUNDS_SPEF]

set ::clock_tree_built 1
foreach name [setting BOUNDS_VARS] {
  set ::env([lindex [split $name =] 0]) [lindex [split $name =] 1]
}
read_sdc [setting BOUNDS_SDC]
set_propagated_clock [all_clocks]

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  return [get_full_name $clock]
}

set rows {}
proc add_rows {side paths} {
  foreach path $paths {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set launch [clock_name [sta::get_property $path startpoint_clock]]
    set capture [clock_name [$path target_clk]]
    set check [expr {[$path is_path_delay] ? "bounded" : "clocked"}]
    set slack [format %.1f [get_property $path slack]]
    lappend ::rows [join [list $side $launch $capture $check $end $start $slack] "\t"]
  }
}

# Between clocks
set clocks [all_clocks]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    foreach side {max min} {
      add_rows $side [find_timing_paths -path_delay $side -from $from -to $to \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    }
  }
}

# From the resets
set resets [get_ports {rst_n apb_rst_n jtag_trst_n}]
foreach side {max min} {
  add_rows $side [find_timing_paths -path_delay $side -from $resets \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
}

set out [open [setting BOUNDS_OUT] w]
foreach row [lsort -unique $rows] {
  puts $out $row
}
close $out
puts "[llength [lsort -unique $rows]] rows"
