# Spare cells and revision cells, placed and fixed after global placement
#
# A spare group holds the logic cells that the design itself uses most, with
# flip-flops, inverters and a buffer. Its inputs are tied low and its outputs
# stay open, so a later change can take any of them in metal alone. The flops
# are clocked and on the scan chains. Groups
# stand on a grid over the rows, a second one where the placed logic is
# dense, and more around the units named in SPARE_UNITS. The revision cells
# of the ID version field are moved next to the APB read data, in pairs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kind of a master, for the mix
proc spare_kind {name} {
  switch -glob -- $name {
    TAPCELL* - FILL* - DECAP* - TIE* - ICG* - HB* - fake* {return other}
    SDF* - DFF* - DHL* - DLL* {return flop}
    INV* {return inverter}
    BUF* {return buffer}
    default {return logic}
  }
}

# Mix by query
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  dict incr counts [$master getName]
}

set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
set most [dict create]
foreach {name count} $ranked {
  dict lappend most [spare_kind $name] $name
}

set group_masters {}
foreach {kind number} [list flop $::env(SPARE_FLOPS) inverter $::env(SPARE_INVERTERS) buffer 1] {
  for {set copy 0} {$copy < $number} {incr copy} {
    lappend group_masters [list $kind [lindex [dict get $most $kind] 0]]
  }
}
foreach name [lrange [dict get $most logic] 0 [expr {$::env(SPARE_LOGIC_KINDS) - 1}]] {
  lappend group_masters [list logic $name]
}
puts "spare group: [join [lmap entry $group_masters {lindex $entry 1}] {, }]"

set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Width of the group in sites, ties included
set group_inputs 0
set group_sites 0
foreach entry $group_masters {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  incr group_sites [expr {[$master getWidth] / $site_width}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr group_inputs
    }
  }
}
set ties_per_group [expr {($group_inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
incr group_sites [expr {$ties_per_group * [$tie_master getWidth] / $site_width}]

# Occupied spans of every row, from the fixed cells
set rows {}
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

proc occupy {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    occupy $y [$box xMin] [$box xMax]
  }
}

# Nearest free span of the given width to a point, in database units
proc free_span {x y width} {
  global rows taken row_height site_width
  set best ""
  set best_cost ""
  foreach row [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([lindex $row 0] + $row_height / 2 - $y)}] {*}$row
  }]] {
    lassign $row distance row_y row_x0 row_x1 orient
    if {$best_cost ne "" && $distance >= $best_cost} {
      break
    }
    set spans {}
    if {[dict exists $taken $row_y]} {
      set spans [lsort -integer -index 0 [dict get $taken $row_y]]
    }
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set end [expr {min($span_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set want [expr {$x - $width / 2}]
        set want [expr {max($start, min($want, $end - $width))}]
        set want [expr {$row_x0 + (($want - $row_x0) / $site_width) * $site_width}]
        if {$want < $start} {
          incr want $site_width
        }
        if {$want + $width <= $end} {
          set cost [expr {$distance + abs($want + $width / 2 - $x)}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $want $row_y $orient]
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  return $best
}

# Placed, fixed and kept out of every repair
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# Group sites
# The grid covers every part of the rows. A tile whose placed cell area is
# above the mean of the tiles gets a second group.
set core [$block getCoreArea]
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set tile_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [spare_kind [$master getName]] eq "other"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}]
  set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
  dict incr tile_area "$column $line" [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set mean_area [expr {[tcl::mathop::+ {*}[dict values $tile_area]] / [dict size $tile_area]}]

set sites {}
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set lines [expr {([$core dy] + $pitch - 1) / $pitch}]
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch}]
    set y0 [expr {[$core yMin] + $line * $pitch}]
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    lappend sites [list grid [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set area 0
    if {[dict exists $tile_area "$column $line"]} {
      set area [dict get $tile_area "$column $line"]
    }
    if {$area > $mean_area} {
      lappend sites [list dense [expr {($x0 + $x1) / 2}] [expr {($y0 + 3 * $y1) / 4}]]
    }
  }
}

# Units where a late change is likeliest: their flops, split along x
foreach unit $::env(SPARE_UNITS) {
  set points {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [string map {\\ ""} [$inst getName]]] != 0 || [spare_kind [[$inst getMaster] getName]] ne "flop"} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    error "spare unit $unit has no flops"
  }
  set points [lsort -integer -index 0 $points]
  set share [expr {([llength $points] + $::env(SPARE_UNIT_GROUPS) - 1) / $::env(SPARE_UNIT_GROUPS)}]
  for {set first 0} {$first < [llength $points]} {incr first $share} {
    set part [lrange $points $first [expr {$first + $share - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
    lappend sites [list [string map {[ "" ] ""} $unit] $x $y]
  }
}

# Revision cells
# Each bit's pair stands side by side, so a bit is flipped by moving its net
# between two neighbouring output pins.
set revision {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach cell {u_high u_low} {
    set name "u_apb.u_revision.g_bit\\\[$bit\\\].$cell"
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "revision cell $name not found"
    }
    lappend revision $inst
  }
}

set read_points {}
foreach inst [$block getInsts] {
  if {[string match {u_apb.prdata\\\[[0-7]\\\]*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend read_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $read_points] != 8} {
  error "found [llength $read_points] of the eight APB read data flops of the version field"
}
set x [expr {[tcl::mathop::+ {*}[lmap point $read_points {lindex $point 0}]] / 8}]
set y [expr {[tcl::mathop::+ {*}[lmap point $read_points {lindex $point 1}]] / 8}]
set width [tcl::mathop::+ {*}[lmap inst $revision {[$inst getMaster] getWidth}]]
lassign [free_span $x $y $width] left row_y orient
if {$left eq ""} {
  error "no room for the revision cells"
}
occupy $row_y $left [expr {$left + $width}]
foreach inst $revision {
  place_fixed $inst $left $row_y $orient
  incr left [[$inst getMaster] getWidth]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Groups
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [$block findNet scan_en]
set table [open $::env(REPORTS_DIR)/spares.tsv w]
puts $table [join {group instance master role region x_um y_um} "\t"]
set group 0
foreach site $sites {
  lassign $site region x y
  set width [expr {$group_sites * $site_width}]
  lassign [free_span $x $y $width] left row_y orient
  if {$left eq ""} {
    error "no room for a spare group near [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }
  occupy $row_y $left [expr {$left + $width}]
  set prefix [format "spare_%03d" $group]

  set ties {}
  for {set index 0} {$index < $ties_per_group} {incr index} {
    set inst [odb::dbInst_create $block $tie_master "${prefix}_tie$index"]
    set net [odb::dbNet_create $block "${prefix}_tie${index}_net"]
    foreach mterm [$tie_master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend ties [list $inst $net]
  }

  set cells {}
  set index 0
  foreach entry $group_masters {
    lassign $entry role name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] [format "%s_%02d" $prefix $index]]
    lappend cells [list $inst $role]
    incr index
  }
  foreach tie $ties {
    lappend cells [list [lindex $tie 0] tie]
  }

  # Inputs tied low, a tie for each few of them
  # A spare flop is clocked from the core clock's root, so the tree takes it
  # as a sink, and is stitched into a chain like any other. Until then it
  # shifts into itself, as the swapped flops do.
  set load 0
  foreach entry $cells {
    lassign $entry inst role
    if {$role eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$role eq "flop" && [$mterm getName] eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$role eq "flop" && [$mterm getSigType] eq "CLOCK"} {
        $iterm connect $clock
      } elseif {$role eq "flop" && [$mterm getName] eq "SI"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $output
        $iterm connect $output
      } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect [lindex $ties [expr {$load / $::env(SPARE_TIE_FANOUT)}] 1]
        incr load
      }
    }
  }

  foreach tie $ties {
    [lindex $tie 1] setDoNotTouch 1
  }

  foreach entry $cells {
    lassign $entry inst role
    place_fixed $inst $left $row_y $orient
    puts $table [join [list $prefix [$inst getName] [[$inst getMaster] getName] $role $region \
      [format %.3f [expr {double($left) / $dbu}]] [format %.3f [expr {double($row_y) / $dbu}]]] "\t"]
    incr left [[$inst getMaster] getWidth]
  }
  incr group
}
close $table

# Spare flops stay free of the do-not-touch mark, which the clock tree
# builder and the scan stitch refuse on any register
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [spare_kind [[$inst getMaster] getName]] eq "flop"} {
    $inst setDoNotTouch 0
  }
}

global_connect
puts "spares: $group groups of [llength $group_masters] cells and $ties_per_group ties, $group_sites sites each"
