# Scan chains in clock-tree order
# Once the tree is built, each domain's scan flops are stitched again in the
# order of a walk over its tree, so that most shift hops stay on one leaf
# buffer and the rest join neighbouring leaves. Children are visited latest
# first, so a hop between leaves mostly launches from the later clock and
# needs no hold buffer. Chains keep their numbers, domains and lengths.

# Clock drivers from the root to a register's clock pin
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return [lreverse $path]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return [lreverse $path]
    }
    lappend path [$driver getName]
    switch -glob -- [[$driver getMaster] getName] {
      ICG* {set iterm [$driver findITerm CLK]}
      default {set iterm [$driver findITerm A]}
    }
  }
  error "clock path of [$inst getName] is deeper than 32 cells"
}

# Net that feeds a chain's first flop, behind the scan-in port's buffers
proc chain_feed {number} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no shift input behind scan_in\[$number\]"
}

proc read_scan_report {path} {
  set chains {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) domain (\S+) length (\d+)} $line -> number domain length]} {
      lappend chains [dict create number $number domain $domain length $length members {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set last [lindex $chains end]
      dict lappend last members $name
      lset chains end $last
    }
  }
  close $file
  foreach chain $chains {
    if {[llength [dict get $chain members]] != [dict get $chain length]} {
      error "scan report $path: chain [dict get $chain number] lists [llength [dict get $chain members]] flops, not [dict get $chain length]"
    }
  }
  return $chains
}

# Flops of one leaf, each next the nearest to the one before
proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

# Walk over a domain's tree
# Each node holds the flops right below it and its child nodes. A child's
# key is its mean clock arrival, and children are taken in falling order.
proc tree_order {flops} {
  set children [dict create]
  set sinks [dict create]
  set arrivals [dict create]
  foreach inst $flops {
    set path [clock_path $inst]
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set parent ""
    foreach node $path {
      dict lappend arrivals $node $arrival
      if {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      set parent $node
    }
    dict lappend sinks $parent $inst
  }

  set order {}
  set stack [list ""]
  set x 0
  set y 0
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $sinks $node]} {
      foreach inst [nearest_order [dict get $sinks $node] $x $y] {
        lappend order $inst
      }
      lassign [[lindex $order end] getLocation] x y
    }
    if {![dict exists $children $node]} {
      continue
    }
    set keyed {}
    foreach child [dict get $children $node] {
      set values [dict get $arrivals $child]
      lappend keyed [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $child]
    }
    # Latest child on top of the stack
    foreach entry [lsort -real -increasing -index 0 $keyed] {
      lappend stack [lindex $entry 1]
    }
  }
  return $order
}

proc order_scan_chains {report} {
  set block [ord::get_db_block]
  set chains [read_scan_report $report]

  # Members of each domain, and the nets that feed the chains
  # The report gives each chain's domain and length, and its members only
  # as a set, since it may already hold this order.
  set domains [dict create]
  set feeds [dict create]
  foreach chain $chains {
    set number [dict get $chain number]
    set members [lmap name [dict get $chain members] {$block findInst $name}]
    dict lappend domains [dict get $chain domain] {*}$members
    dict set feeds $number [chain_feed $number]
  }

  # Shift inputs come free, and cells left driving nothing go
  set old_nets [dict create]
  dict for {domain flops} $domains {
    foreach inst $flops {
      set pin [$inst findITerm SI]
      dict set old_nets [[$pin getNet] getName] 1
      $pin disconnect
    }
  }

  set out [open $report w]
  dict for {domain flops} $domains {
    set order [tree_order $flops]
    set first 0
    foreach chain $chains {
      if {[dict get $chain domain] ne $domain} {
        continue
      }
      set number [dict get $chain number]
      set length [dict get $chain length]
      set members [lrange $order $first [expr {$first + $length - 1}]]
      incr first $length

      # A register fed from another domain or a port must not end a chain
      for {set end [expr {$length - 1}]} {$end >= 0} {incr end -1} {
        if {![fed_across [lindex $members $end] $domain]} {
          break
        }
      }
      if {$end < 0} {
        error "chain $number has no register that may end it"
      }
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

      set source [dict get $feeds $number]
      foreach inst $members {
        [$inst findITerm SI] connect $source
        set source [output_net [$inst findITerm QN] [$inst getName]_scan_out]
      }

      # The scan-out pin's driver takes the new last flop
      set scan_out [$block findBTerm "scan_out\[$number\]"]
      set driver ""
      foreach iterm [[$scan_out getNet] getITerms] {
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

      puts $out "chain $number domain $domain length $length scan_in\[$number\] scan_out\[$number\] inverting_port_driver $inverting"
      foreach inst $members {
        puts $out "  [$inst getName]"
      }
    }
    if {$first != [llength $order]} {
      error "domain $domain: chains take $first of [llength $order] flops"
    }
  }
  close $out

  # Buffers that only carried the old shift paths
  set removed 0
  set pending [dict keys $old_nets]
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
    } elseif {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend pending [$input getName]
      }
    }
  }
  puts "scan chains ordered by clock tree, $removed shift buffers removed"
}
