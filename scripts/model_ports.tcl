# Worst slack at sample ports, on the routed block or on its Liberty model, at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set mode [setting MODEL_MODE]
if {$mode ni {flat model}} {
  error "MODEL_MODE must be flat or model, not '$mode'"
}
set corner [setting MODEL_CORNER]
set sample_ports [setting MODEL_PORTS]
set constraints [setting MODEL_SDC]

foreach lib [setting MODEL_LIBS] {
  read_liberty $lib
}

# Worst path through a port
# The report is read back for the slack, the port delay, the clock network
# delay on either side and the pin that the path reaches inside the block.
proc port_path {port direction side} {
  if {$direction eq "input"} {
    set command [list report_checks -from [get_ports $port] -path_delay $side -format full -digits 3]
  } else {
    set command [list report_checks -to [get_ports $port] -path_delay $side -format full -digits 3]
  }
  tee -variable report -quiet $command
  set lines [split $report "\n"]

  set clock ""
  set slack ""
  set external ""
  set pessimism 0.0
  set network {}
  set data_pin ""
  set previous ""
  foreach line $lines {
    if {[regexp "^(Startpoint|Endpoint): \\S+ \\((input|output) port clocked by (\\S+)\\)" $line -> - - name]} {
      set clock $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      lappend network $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $line -> value]} {
      set external $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
      if {$data_pin eq "" && [regexp {[v^]\s+(\S+)\s+\(\S+\)\s*$} $previous -> pin]} {
        set data_pin $pin
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
    }
    set previous $line
  }
  if {$clock eq "" || $slack eq "" || $external eq "" || [llength $network] != 2} {
    puts $report
    error "no $side path $direction $port that can be read at $::corner"
  }

  # Launch side for an input, capture side for an output
  if {$direction eq "input"} {
    set port_clock [lindex $network 0]
    set register_clock [lindex $network 1]
  } else {
    set port_clock [lindex $network 1]
    set register_clock [lindex $network 0]
    set external [expr {-$external}]
  }
  set external [format %.3f [expr {$external == 0 ? 0.0 : $external}]]
  return [dict create clock $clock slack $slack port_clock $port_clock register_clock $register_clock \
    external $external pessimism $pessimism data_pin $data_pin]
}

proc port_direction {port} {
  set object [get_ports -quiet $port]
  if {[llength $object] != 1} {
    error "no port $port"
  }
  return [get_property $object direction]
}

# Reference pin of each port delay
# write_sdc gives each port delay a line of its own
proc reference_pins {constraints} {
  set pins [dict create]
  set file [open $constraints]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> - pin port]} {
      dict lappend pins $port $pin
    }
  }
  close $file
  return $pins
}

# Early and late clock arrival at a reference pin, rising edge
proc pin_arrival {pin clock} {
  tee -variable report -quiet [list report_arrival -digits 3 [get_pins $pin]]
  foreach line [split $report "\n"] {
    if {[regexp "^\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) " $line -> early late]} {
      return [list $early $late]
    }
  }
  puts $report
  error "no rising $clock arrival at $pin"
}

if {$mode eq "flat"} {
  read_db [setting MODEL_ODB]
  read_spef [setting MODEL_SPEF]
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  set references [reference_pins $constraints]
} else {
  # Model cell and its wrapper
  # The model's pins are single bits, and the reader joins them into buses.
  # An escaped bit name such as \m_axi_araddr[29] does not find its pin, so
  # the wrapper connects every bus whole under the block's own port names.
  set model [setting MODEL_LIBERTY]
  read_liberty $model
  set file [open $model]
  set text [read $file]
  close $file
  if {![regexp {\n\s*cell\s*\(\s*"?([A-Za-z_][A-Za-z0-9_]*)"?\s*\)} $text -> cell_name]} {
    error "no cell in $model"
  }
  set buses [dict create]
  set scalars [dict create]
  foreach {- name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $direction]
    } else {
      dict set scalars $name $direction
    }
  }
  if {[dict size $buses] + [dict size $scalars] == 0} {
    error "no pins in $model"
  }

  set wrapper [setting MODEL_WRAPPER]
  set file [open $wrapper w]
  puts $file "// Wrapper of the $cell_name timing model, written by scripts/model_ports.tcl"
  puts $file "module ${cell_name}_model ("
  puts $file "  [join [concat [dict keys $scalars] [dict keys $buses]] ",\n  "]"
  puts $file ");"
  dict for {name direction} $scalars {
    puts $file "  $direction $name;"
  }
  dict for {name bits} $buses {
    set indexes [lsort -integer [lmap bit $bits {lindex $bit 0}]]
    set directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    if {[llength $directions] != 1} {
      error "bus $name mixes directions $directions"
    }
    puts $file "  $directions \[[lindex $indexes end]:[lindex $indexes 0]\] $name;"
  }
  puts $file "  $cell_name u_block ("
  puts $file "    [join [lmap name [concat [dict keys $scalars] [dict keys $buses]] {string cat ".$name" "($name)"}] ",\n    "]"
  puts $file "  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${cell_name}_model

  foreach port $sample_ports {
    set pins [get_full_name [get_pins -quiet -of_objects [get_nets -quiet $port]]]
    if {"u_block/$port" ni $pins} {
      error "wrapper port $port does not reach the model pin u_block/$port (it reaches $pins)"
    }
  }

  # Clocks, drivers and loads as sign-off sets them
  # Every other line of the block's constraints names cells inside the block.
  # A continued line is never one of these commands in write_sdc's output,
  # so one is an error.
  set file [open $constraints]
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_driving_cell|set_load) } $line]} {
      if {[string index $line end] eq "\\"} {
        error "continued $line in $constraints"
      }
      eval $line
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "no clocks, drivers or loads in $constraints"
  }

  # The clocks are propagated from the block's ports, where no network lies
  # ahead of them. As ideal clocks the timer would take the model's clock
  # tree path back out of every check ("macro clock tree delay") and time the
  # block as if its registers were clocked at the port.
  set_propagated_clock [all_clocks]

  # On-chip variation on the block's delay arcs, as a chip would apply it
  # to the instance. The checks' arcs already hold the block's own derates.
  if {[info exists ::env(MODEL_DERATE)] && $::env(MODEL_DERATE) ne ""} {
    lassign $::env(MODEL_DERATE) early late
    set_timing_derate -cell_delay -early $early [get_cells u_block]
    set_timing_derate -cell_delay -late $late [get_cells u_block]
  }

  # Port delays from the flat run
  # Sign-off's timer takes a reference pin's arrival on the side of the
  # path's own check, late for setup and early for hold, for outputs as for
  # inputs, and gives no pessimism credit against it. The delays here follow
  # it: an input arrives at that arrival plus its budget, and an output is
  # required at that arrival less its budget. The flat run's timer takes an
  # output's reference pin on the capture side instead (early for setup, late
  # for hold, with a pessimism credit), so its output slacks sit below
  # sign-off's by about the pin's early-to-late spread less that credit.
  set flat [dict create]
  set file [open [setting MODEL_FLAT]]
  set names [split [gets $file] "\t"]
  while {[gets $file line] >= 0} {
    set row [dict create]
    foreach name $names value [split $line "\t"] {
      dict set row $name $value
    }
    dict set flat [dict get $row port] [dict get $row side] $row
  }
  close $file

  foreach port $sample_ports {
    set direction [port_direction $port]
    foreach side {max min} arrival {reference_late_ps reference_early_ps} {
      if {![dict exists $flat $port $side]} {
        error "the flat run has no $side path for $port"
      }
      set row [dict get $flat $port $side]
      set clock [get_clocks [dict get $row clock]]
      if {$direction eq "input"} {
        set delay [expr {[dict get $row $arrival] + [dict get $row external_ps]}]
        set_input_delay -clock $clock -$side -add_delay $delay [get_ports $port]
      } else {
        set delay [expr {[dict get $row external_ps] - [dict get $row $arrival]}]
        set_output_delay -clock $clock -$side -add_delay $delay [get_ports $port]
      }
    }
  }
}

# Port table
set table [open [setting MODEL_TABLE] w]
puts $table [join {corner port direction side check clock slack_ps port_clock_ps register_clock_ps external_ps
  pessimism_ps data_pin reference_pin reference_early_ps reference_late_ps} "\t"]
foreach port $sample_ports {
  set direction [port_direction $port]
  set reference {- 0.000 0.000}
  foreach side {max min} check {setup hold} {
    set path [port_path $port $direction $side]
    if {$mode eq "flat"} {
      set pins {}
      if {[dict exists $references $port]} {
        set pins [lsort -unique [dict get $references $port]]
      }
      if {[llength $pins] > 1} {
        error "$port has the reference pins $pins"
      }
      if {[llength $pins] == 1} {
        set reference [list [lindex $pins 0] {*}[pin_arrival [lindex $pins 0] [dict get $path clock]]]
      }
      # An input's launch is the reference pin's own arrival
      set expected [lindex $reference [expr {$side eq "max" ? 2 : 1}]]
      if {$direction eq "input" && abs([dict get $path port_clock] - $expected) > 0.01} {
        error "$port $side: launch at [dict get $path port_clock] ps, reference pin at $expected ps"
      }
    }
    puts $table [join [list $corner $port $direction $side $check [dict get $path clock] [dict get $path slack] \
      [dict get $path port_clock] [dict get $path register_clock] [dict get $path external] \
      [dict get $path pessimism] [dict get $path data_pin] {*}$reference] "\t"]
  }
}
close $table
puts "wrote [llength $sample_ports] ports to [setting MODEL_TABLE]"
