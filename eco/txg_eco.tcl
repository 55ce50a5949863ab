# Metal-only ECO: the invalidation-done interrupt and version 0x02
#
# The patched logic is written below as gates of the spare mix. Each gate
# takes the nearest free spare of its master, its inputs are moved from the
# group's tie to their nets, and the changed nets are routed again. No cell
# is added, removed, moved or resized.
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(ECO_BASE_ODB)
estimate_parasitics -placement
read_tree_constraints
routing_layers
clock_wires

set block [ord::get_db_block]

# Instances by their names as written in the netlist
set by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z_]+_$} $name -> register]} {
    dict set by_name $register $inst
  } else {
    dict set by_name $name $inst
  }
}

proc instance {name} {
  global by_name
  if {![dict exists $::by_name $name]} {
    error "no instance $name in the base"
  }
  return [dict get $::by_name $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Base signals
# Flops have QN only, so each register gives its inverted value.
set signals [dict create]
set places [dict create]
proc base_signal {key register} {
  set inst [instance $register]
  dict set ::signals $key [pin_net $inst QN]
  dict set ::places $key [centre $inst]
}

base_signal nV u_register_link.target_valid
base_signal nW u_register_link.target_request\[48\]
for {set bit 0} {$bit < 10} {incr bit} {
  base_signal nw$bit u_register_link.target_request\[[expr {38 + $bit}]\]
}
base_signal nD1 u_register_link.target_request\[1\]
base_signal nD2 u_register_link.target_request\[2\]
base_signal nCW u_regs.commit_wait
base_signal nB u_xlate.invalidate_busy
base_signal nR1 u_regs.response\[1\]
base_signal nR2 u_regs.response\[2\]

# Core reset, high while the core runs
# The second synchronizer stage drives one gate, the test-mode select, whose
# output is the reset of every core register. Its tree of buffers and
# inverters is walked with the polarity of each net, and the net of the
# right polarity whose driver is nearest the register block is taken, so
# that the new loads stay off the tree's root.
set second_stage [instance u_core_reset.second_stage]
set select ""
foreach iterm [[pin_net $second_stage QN] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend select [$iterm getInst]
  }
}
if {[llength $select] != 1} {
  error "the reset synchronizer drives [llength $select] gates, not one"
}
set reset_nets [list [list [pin_net [lindex $select 0] Y] 1]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    switch -glob -- [[$inst getMaster] getName] {
      BUF* {lappend reset_nets [list [pin_net $inst Y] $polarity]}
      INV* {lappend reset_nets [list [pin_net $inst Y] [expr {!$polarity}]]}
    }
  }
}
set regs_place [centre [instance u_regs.irq]]
set best ""
foreach entry $reset_nets {
  lassign $entry net polarity
  if {!$polarity} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $regs_place 0]) + abs($y - [lindex $regs_place 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      dict set signals R $net
      dict set places R [list $x $y]
    }
  }
}
puts "core reset: [llength $reset_nets] nets, [[dict get $signals R] getName] taken"

# Insertion points
# The interrupt register keeps its logic and gets an OR with the new term
# ahead of its D pin.
set inserted [dict create]
foreach {key register} {irqD u_regs.irq} {
  set inst [instance $register]
  dict set signals $key [pin_net $inst D]
  dict set places $key [centre $inst]
  dict set inserted $key $inst
}

# The response bits that the new read fields join are taken by the crossing
# into response_held. Only the loads of the register's output that lead
# there, by data pins, move to the join. The register's own hold path and the scan chain
# keep its output, as do any other loads. Where one buffer or inverter
# feeds both, its own loads are sorted in turn, with the polarity of its
# output.
proc reached_registers {iterm depth} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [list [$inst getName]]
    }
    return {}
  }
  if {$depth == 0 || [$master isBlock]} {
    return {}
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend found {*}[reached_registers $load [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc held_loads {net polarity own held} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set reached [reached_registers $iterm 6]
    set to_held [expr {[lsearch -exact $reached $held] >= 0}]
    set to_own [expr {[lsearch -exact $reached $own] >= 0}]
    if {$to_held && !$to_own} {
      lappend loads [list $iterm $polarity]
      continue
    }
    if {!$to_held} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob -- [[$inst getMaster] getName] {
      BUF* {lappend loads {*}[held_loads [pin_net $inst Y] $polarity $own $held]}
      INV* {lappend loads {*}[held_loads [pin_net $inst Y] [expr {!$polarity}] $own $held]}
      default {error "[$inst getName] passes $own both to its own D pin and to $held"}
    }
  }
  return $loads
}

# The join gives the answer in the polarity of the loads that it takes over:
# an AND of the two inverted outputs where they read the register's QN, and
# a NAND (an OAI22 with one input of each pair on its tie) where they read
# it through an inverter.
set joined [dict create]
set join_polarity [dict create]
foreach {key gate bit} {nR1 w1 1 nR2 w2 2} {
  set own [[instance u_regs.response\[$bit\]] getName]
  set held [[instance u_register_link.response_held\[$bit\]] getName]
  set found [held_loads [dict get $signals $key] 0 $own $held]
  if {[llength $found] == 0} {
    error "no load of $own leads to $held"
  }
  set polarities [lsort -unique [lmap entry $found {lindex $entry 1}]]
  if {[llength $polarities] != 1} {
    error "the loads of $own toward $held read it in both polarities"
  }
  dict set joined $gate [lmap entry $found {lindex $entry 0}]
  dict set join_polarity $gate [lindex $polarities 0]
  lassign [centre [[lindex $found 0 0] getInst]] x y
  dict set places ${gate}_loads [list $x $y]
  puts "$own: [llength $found] loads toward $held move to the join, polarity [lindex $polarities 0]"
}

# Patched logic
# w is the register word (request bits 47:38), XS its match with
# XLATE_STATUS (0x041) and IE with IRQ_ENABLE (0x05c). Inputs not named stay
# on the spare's tie.
set gates {
  a     AO331x1 {A1 nw9 A2 nw8 A3 nw7}
  xs1   AO32x1  {A1 nw5 A2 nw4 A3 nw3}
  xs2   NOR2x1  {A nw6 B nw0}
  xs3   AO331x1 {A1 nw2 A2 nw1 A3 xs2}
  xs    AO332x1 {A1 a A2 xs1 A3 xs3}
  ie1   AO32x1  {A1 nw5 A2 nw1 A3 nw0}
  ie2   NOR2x1  {A nw6 B nw4}
  ie3   OAI22x1 {A1 nw3 A2 nw2 B1 nw3 B2 nw2}
  ie4   AO331x1 {A1 ie1 A2 ie2 A3 ie3}
  ie    AND2x2  {A a B ie4}
  v     INVx1   {A nV}
  vw    NOR2x1  {A nV B nW}
  rd    AO331x1 {A1 v A2 nW A3 nCW}
  rdr   AND2x2  {A rd B R}
  d2    INVx1   {A nD2}
  clr   AO331x1 {A1 vw A2 xs A3 d2}
  wie   AND2x2  {A vw B ie}
  b     INVx1   {A nB}
  lnext AND2x2  {A R B b}
  fall  NOR2x1  {A qL B b}
  keep  NOR2x1  {A qDN B clr}
  dnext AO32x1  {A1 R A2 fall A3 fall B1 R B2 keep}
  d1    INVx1   {A nD1}
  nwie  INVx1   {A wie}
  e1    INVx1   {A qE1}
  enext AO332x1 {A1 R A2 wie A3 d1 B1 R B2 nwie B3 e1}
  dn    INVx1   {A qDN}
  tirq  AO32x1  {A1 R A2 e1 A3 dn}
  irq   OR2x2   {A irqD B tirq}
  t2    AO32x1  {A1 rdr A2 xs A3 dn}
  t1    AO32x1  {A1 rdr A2 ie A3 e1}
}
foreach {gate key register} {w2 nR2 qX2 w1 nR1 qX1} {
  if {[dict get $join_polarity $gate]} {
    lappend gates $gate OAI22x1 [list A1 $key B1 $register]
  } else {
    lappend gates $gate AO21x1 [list A1 $key A2 $register]
  }
}

# New registers, each on a spare flop: D from a gate, QN as a signal
set registers {
  qL  lnext invalidate_busy_last
  qDN dnext invalidate_done
  qE1 enext invalidate_irq_enable
  qX1 t1    read_extra[1]
  qX2 t2    read_extra[2]
}

# Free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set used [expr {![string match spare_*_tie*_net [[pin_net $inst D] getName]]}]
  } else {
    set used [expr {[[$inst findITerm Y] getNet] ne "NULL"}]
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}

proc take_spare {master x y} {
  global free
  set best ""
  set best_distance ""
  foreach inst [dict get $free $master] {
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

proc mean_place {keys} {
  set xs {}
  set ys {}
  foreach key $keys {
    if {[dict exists $::places $key]} {
      lappend xs [lindex [dict get $::places $key] 0]
      lappend ys [lindex [dict get $::places $key] 1]
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Choice of spares
# Each new net's length is taken as the half perimeter of its pins. Every
# gate and flop first takes the free spare of its master nearest its ideal
# place, the mean of what it connects to; single moves to a free spare and
# swaps between like cells then shorten the sum until none helps. A new net
# that a spare gate or a base register drives over more than ECO_REACH_UM
# then gets a spare buffer beside its driver, and the choice is made again.
# The reset net nearest the register block is driven by a small repair
# inverter, which the seven new reset pins alone would slow to a quarter of
# the period at SS. The new logic therefore reads the reset through a spare
# buffer of its own beside that driver.
set gate_table [dict create]
foreach {name master pins} $gates {
  dict set gate_table $name [list $master [lmap item $pins {expr {$item eq "R" ? "R_buffer" : $item}}]]
}
dict set gate_table R_buffer [list BUFx3 [list A R]]
set register_table [dict create]
foreach {key gate register} $registers {
  dict set register_table $key [list $gate $register]
}
set base_loads {irq irqD w1 w1_loads w2 w2_loads}

proc build_nets {} {
  global nodes nets node_nets gate_table register_table base_loads
  set nodes [dict create]
  set nets [dict create]
  dict for {name entry} $gate_table {
    dict set nodes $name [lindex $entry 0]_ASAP7_75t_R
    dict lappend nets $name $name
  }
  dict for {key entry} $register_table {
    dict set nodes $key SDFHx1_ASAP7_75t_R
    dict lappend nets $key $key
    dict lappend nets [lindex $entry 0] $key
  }
  dict for {name entry} $gate_table {
    foreach {pin key} [lindex $entry 1] {
      if {![dict exists $nets $key]} {
        dict set nets $key [list $key]
      }
      if {[lsearch -exact [dict get $nets $key] $name] < 0} {
        dict lappend nets $key $name
      }
    }
  }
  foreach {gate load} $base_loads {
    dict lappend nets $gate $load
  }
  set node_nets [dict create]
  dict for {net keys} $nets {
    foreach key $keys {
      if {[dict exists $nodes $key]} {
        dict lappend node_nets $key $net
      }
    }
  }
}

proc net_length {keys} {
  set xs [lmap key $keys {lindex [dict get $::places $key] 0}]
  set ys [lmap key $keys {lindex [dict get $::places $key] 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net that a base register drives counts four times: it is also the start
# of base paths, which its added load slows. A net to its own buffer counts
# eight times, which puts the buffer beside its driver.
proc net_weight {net} {
  if {[dict get $::nets $net] eq [list $net ${net}_buffer]} {
    return 8
  }
  if {![dict exists $::nodes [lindex [dict get $::nets $net] 0]]} {
    return 4
  }
  return 1
}

proc node_cost {node} {
  set cost 0
  foreach net [lsort -unique [dict get $::node_nets $node]] {
    incr cost [expr {[net_weight $net] * [net_length [dict get $::nets $net]]}]
  }
  return $cost
}

proc choose_spares {} {
  global nodes nets node_nets places taken free

  # Ideal places
  set fixed {}
  foreach key [dict keys $places] {
    if {![dict exists $nodes $key]} {
      lappend fixed $key
    }
  }
  set centre_place [mean_place $fixed]
  dict for {node master} $nodes {
    dict set places $node $centre_place
  }
  for {set round 0} {$round < 50} {incr round} {
    dict for {node master} $nodes {
      set linked {}
      foreach net [dict get $node_nets $node] {
        foreach key [dict get $nets $net] {
          if {$key ne $node} {
            lappend linked {*}[lrepeat [net_weight $net] $key]
          }
        }
      }
      dict set places $node [mean_place $linked]
    }
  }

  dict for {node master} $nodes {
    set inst [take_spare $master {*}[dict get $places $node]]
    dict set taken $node $inst
    dict set places $node [centre $inst]
  }

  # Moves and swaps
  for {set pass 0} {$pass < 20} {incr pass} {
    set gained 0
    dict for {node master} $nodes {
      set before [node_cost $node]
      set current [dict get $taken $node]
      foreach inst [dict get $free $master] {
        dict set places $node [centre $inst]
        set after [node_cost $node]
        if {$after < $before} {
          set before $after
          set index [lsearch -exact [dict get $free $master] $inst]
          dict set free $master [lreplace [dict get $free $master] $index $index $current]
          set current $inst
          incr gained
        }
      }
      dict set taken $node $current
      dict set places $node [centre $current]
      dict for {other other_master} $nodes {
        if {$other eq $node || $other_master ne $master} {
          continue
        }
        set before [expr {[node_cost $node] + [node_cost $other]}]
        set mine [dict get $taken $node]
        set theirs [dict get $taken $other]
        dict set places $node [centre $theirs]
        dict set places $other [centre $mine]
        if {[node_cost $node] + [node_cost $other] < $before} {
          dict set taken $node $theirs
          dict set taken $other $mine
          incr gained
        } else {
          dict set places $node [centre $mine]
          dict set places $other [centre $theirs]
        }
      }
    }
    if {$gained == 0} {
      break
    }
  }
  return [expr {$pass + 1}]
}

set reach [expr {$::env(ECO_REACH_UM) * [$block getDbUnitsPerMicron]}]
set taken [dict create]
for {set round 0} {$round < 8} {incr round} {
  dict for {node inst} $taken {
    dict lappend free [[$inst getMaster] getName] $inst
  }
  set taken [dict create]
  build_nets
  set passes [choose_spares]

  # Long new nets get a buffer, which may drive four times as far
  set long {}
  dict for {net keys} $nets {
    if {[lsearch $base_loads $net] >= 0 || $net eq "R"} {
      continue
    }
    if {[string match *_buffer $net]} {
      if {[net_length $keys] > 4 * $reach} {
        error "buffered net $net is still [expr {[net_length $keys] / 1000}] um long"
      }
    } elseif {[net_length $keys] > $reach && ![dict exists $nodes ${net}_buffer]} {
      lappend long $net
    }
  }
  puts "spare choice $round: $passes passes, [llength $long] long nets: $long"
  if {[llength $long] == 0} {
    break
  }
  foreach net $long {
    set buffer ${net}_buffer
    dict for {name entry} $gate_table {
      lassign $entry master pins
      dict set gate_table $name [list $master [lmap item $pins {expr {$item eq $net ? $buffer : $item}}]]
    }
    dict for {key entry} $register_table {
      if {[lindex $entry 0] eq $net} {
        dict set register_table $key [list $buffer [lindex $entry 1]]
      }
    }
    dict set gate_table $buffer [list BUFx3 [list A $net]]
  }
}
if {[llength $long] > 0} {
  error "new nets still longer than $::env(ECO_REACH_UM) um after eight rounds: $long"
}
set gates [concat {*}[lmap {name entry} $gate_table {list $name {*}$entry}]]
set registers [concat {*}[lmap {key entry} $register_table {list $key {*}$entry}]]
set total 0
dict for {net keys} $nets {
  incr total [net_length $keys]
}
puts "new wire [format %.1f [expr {double($total) / [$block getDbUnitsPerMicron]}]] um by half perimeter"

# Connections
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Spares and their ties are marked do-not-touch in the base, which the
# database enforces on every connection, so the mark is lifted for the edit.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  touch $net
}

dict for {name inst} $taken {
  $inst setDoNotTouch 0
}

foreach {name master pins} $gates {
  set inst [dict get $taken $name]
  set net [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $net
  touch $net
  dict set signals $name $net
}
foreach {key gate register} $registers {
  set inst [dict get $taken $key]
  dict set signals $key [pin_net $inst QN]
  move_pin [$inst findITerm D] [dict get $signals $gate]
}
foreach {name master pins} $gates {
  set inst [dict get $taken $name]
  foreach {pin key} $pins {
    move_pin [$inst findITerm $pin] [dict get $signals $key]
  }
}
move_pin [[dict get $inserted irqD] findITerm D] [dict get $signals irq]
dict for {gate loads} $joined {
  foreach iterm $loads {
    move_pin $iterm [dict get $signals $gate]
  }
}
dict for {name inst} $taken {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Version 0x02
# Bit 0 moves from its tie-high to its tie-low cell and bit 1 the other way.
# The unused cell of a pair keeps an open net, which changes places.
foreach {bit from to pin_from pin_to} {0 u_high u_low H L 1 u_low u_high L H} {
  set old [instance u_apb.u_revision.g_bit\[$bit\].$from]
  set new [instance u_apb.u_revision.g_bit\[$bit\].$to]
  set net [pin_net $old $pin_from]
  set open [pin_net $new $pin_to]
  foreach object [list $net $open $old $new] {
    $object setDoNotTouch 0
  }
  [$old findITerm $pin_from] disconnect
  [$new findITerm $pin_to] disconnect
  [$new findITerm $pin_to] connect $net
  [$old findITerm $pin_from] connect $open
  foreach object [list $net $open $old $new] {
    $object setDoNotTouch 1
  }
  touch $net
  touch $open
}

# Record of the mapping
set record [open $::env(ECO_REPORTS)/eco_map.tsv w]
puts $record [join {function spare master x_um y_um} "\t"]
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $taken {
  lassign [centre $inst] x y
  puts $record [join [list $name [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] "\t"]
}
close $record
puts "spares taken: [dict size $taken]"

# Routing of the changed nets
# The wires of every net whose pins changed are taken away and routed again;
# no cell moves, so the fill stays where it is.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_eco.rpt
set violations [route_details $::env(ECO_REPORTS)/eco_drc.rpt]
puts "router violations: $violations"
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "cell $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "cells were removed"
}

set eco $::env(ECO_LAYOUT)
file mkdir [file dirname $eco]
if {$violations > 0} {
  write_db $eco.failed.odb
  error "$violations router violations left, see eco_drc.rpt"
}
write_db $eco.odb
write_def $eco.def
write_verilog -remove_cells {TAPCELL* FILLER*} $eco.v
write_sdc -digits 3 $eco.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {ss tt ff} {
  write_spef $eco.$corner.spef
}
read_spef $eco.ss.spef
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -through [get_nets eco_*] > $::env(ECO_REPORTS)/eco_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -through [get_nets eco_*] > $::env(ECO_REPORTS)/eco_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/eco_electrical.txt
if {[file size $::env(ECO_REPORTS)/eco_electrical.txt] > 0} {
  error "the changed design breaks slew or load limits, see eco_electrical.txt"
}

# Slowest transition on a changed net
set worst_slew 0
set worst_pin ""
dict for {name net} $touched {
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} {
    error "changed net $name is not found by the timer"
  }
  foreach pin [get_pins -of_objects $sta_net] {
    foreach side {slew_max_rise slew_max_fall} {
      set value [get_property $pin $side]
      if {$value > $worst_slew} {
        set worst_slew $value
        set worst_pin [get_full_name $pin]
      }
    }
  }
}
puts "slowest transition on a changed net: [format %.1f $worst_slew] ps at $worst_pin"
