# Scan chains stitched by location
# Each clock domain gets its share of the chains, so that the longest chain
# is as short as it can be. Within a domain the flops are taken along a
# serpentine over horizontal strips and cut into runs of equal length.
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_1_global

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [lindex [clock_root $inst] 0] $inst
  }
}
if {[dict size $domains] > $::env(SCAN_CHAINS)} {
  error "more clock domains than scan chains"
}

# Chains for each domain
set shares [dict create]
dict for {domain flops} $domains {
  dict set shares $domain 1
}
for {set spare [expr {$::env(SCAN_CHAINS) - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Serpentine order
set strip [expr {round(10.0 * $dbu)}]
proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $strip}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# Stitch, the largest domain first, so that the core clock holds the lowest
# chain numbers and the port constraints can name the others
set by_size [lsort -integer -decreasing -index 1 [lsort -index 0 \
  [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]]]
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $by_size {
  set domain [lindex $entry 0]
  set order [serpentine [dict get $domains $domain] $strip]
  set share [dict get $shares $domain]
  set total [llength $order]
  for {set part 0} {$part < $share} {incr part} {
    set first [expr {$part * $total / $share}]
    set last [expr {($part + 1) * $total / $share - 1}]
    set members [lrange $order $first $last]

    # Move a clean register to the end
    for {set end [expr {[llength $members] - 1}]} {$end >= 0} {incr end -1} {
      if {![fed_across [lindex $members $end] $domain]} {
        break
      }
    }
    if {$end < 0} {
      error "chain $chain has no register that may end it"
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_chain_in_$chain]
      $scan_in connect $source
    }
    foreach inst $members {
      [$inst findITerm SI] connect $source
      set source [output_net [$inst findITerm QN] [$inst getName]_scan_out]
    }

    # The pin's driver takes the chain in place of its constant
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inverting 0
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      [$driver findITerm A] connect $source
      set inverting [string match INV* [[$driver getMaster] getName]]
    } else {
      $scan_out disconnect
      $scan_out connect $source
    }

    # Every scan flop shifts through QN, so each one inverts
    puts $report "chain $chain domain $domain length [llength $members] scan_in\[$chain\] scan_out\[$chain\] inverting_port_driver $inverting"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    incr chain
  }
}
close $report

# Constants left without loads
# The revision cells are kept, since half of them have no load by design.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

puts "stitched $chain chains"
dict for {domain flops} $domains {
  puts "  $domain: [llength $flops] flops in [dict get $shares $domain] chains"
}
save_stage 3_2_stitch
