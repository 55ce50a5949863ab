# Libraries, corner and shared procedures of the layout stages

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Constraints, held clean
proc read_constraints {} {
  tee -variable messages -quiet [list read_sdc $::env(PNR_SDC)]
  set faults [regexp -all -inline -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages]
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "the constraints name objects that do not exist or do nothing"
  }
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)

  if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    error "unconstrained endpoints or unclocked registers"
  }
}

# Stage results
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints
}

# Scan flop for each plain flop
# Synthesis maps to flops with QN only, since the kit's scan flops have no Q
proc scan_master {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Clock root and edge of a register, traced back through gates and buffers
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  set inverted [string match DFFL* [[$inst getMaster] getName]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getInst] getMaster]
    switch -glob -- [$cell getName] {
      ICG* {set iterm [[$driver getInst] findITerm CLK]}
      BUF* {set iterm [[$driver getInst] findITerm A]}
      INV* {
        set iterm [[$driver getInst] findITerm A]
        set inverted [expr {!$inverted}]
      }
      default {return ""}
    }
  }
  return ""
}

# Whether a register's data comes from another domain or from a port
# A chain must not end on such a register: its output would reach the
# scan-out pin through no synchronizer.
proc fed_across {inst domain} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 2000} {
      return 1
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[string match SDF* $cell] || [string match DFF* $cell]} {
        if {[lindex [clock_root $driver] 0] ne $domain} {
          return 1
        }
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return 0
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Macros inside the core, on the manufacturing grid, apart and upright
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned by 90 degrees"
    }
    foreach other $macros {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "illegal macro placement"
  }
}

# Every supply pin on its net, and each net's grid whole
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
