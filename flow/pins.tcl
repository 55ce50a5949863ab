# Pin placement by interface
# AXI4 leaves south and the stream north, both within the span west of the
# translation macros. Each 64-bit slice of read data and of stream data
# lines up with the reorder-buffer pair that holds it. IOMMU and doorbell
# pins sit on the east edge between the two translation pairs. All else is
# on the west edge, clear of the ring-state macro.

# Pins of a released abstract
# A later grade takes the place of a released part in the chip, so with
# PIN_REFERENCE set every signal pin gets the layer and shape that it has in
# that abstract, and the placer places none. A port missing on either side
# stops the floorplan.
proc reference_pins {lef} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [dict create]
  set pin ""
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set use SIGNAL }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $use eq "SIGNAL"} {
          dict lappend shapes $pin [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $stream

  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $shapes $name]} {
      error "port $name has no pin in $lef"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus PLACED
    dict unset shapes $name
    incr placed
  }
  if {[dict size $shapes]} {
    error "pins of $lef that are not ports: [dict keys $shapes]"
  }
  puts "pins placed as in $lef: $placed"
}

if {$::env(PIN_REFERENCE) ne ""} {
  reference_pins $::env(PIN_REFERENCE)
  return
}

proc bus_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Clock at the middle of the west edge, on the lowest-resistance pin layer
# of that edge, so that the trunk is at most half a core height from the
# ROB and the translation macros.
place_pin -pin_name clk -layer M6 -force_to_die_boundary \
  -location [list 0 [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]

# Data slices over their reorder-buffer pairs
set read_data [bus_bits {m_axi_rdata\[*\]}]
set stream_data [bus_bits {m_axis_tdata\[*\]}]
set stream_keep [bus_bits {m_axis_tkeep\[*\]}]
for {set slice 0} {$slice < 4} {incr slice} {
  set pair_x [expr {$rob_x + $slice * ($pair_width + $rob_gap)}]
  set span "[microns $pair_x]-[microns [expr {$pair_x + $pair_width}]]"
  set bits [expr {$slice * 64}]
  set bytes [expr {$slice * 8}]
  set_io_pin_constraint -region bottom:$span -group -order \
    -pin_names [lrange $read_data $bits [expr {$bits + 63}]]
  set_io_pin_constraint -region top:$span -group -order \
    -pin_names [concat [lrange $stream_data $bits [expr {$bits + 63}]] [lrange $stream_keep $bytes [expr {$bytes + 7}]]]
}

set long_span "[microns [$core xMin]]-[microns [expr {$east_edge - [um 2]}]]"
set sliced [concat $read_data $stream_data $stream_keep]
set_io_pin_constraint -region bottom:$long_span \
  -pin_names [lmap name [ports_matching {m_axi_*}] {if {$name in $sliced} continue; set name}]
set_io_pin_constraint -region top:$long_span \
  -pin_names [lmap name [ports_matching {m_axis_*}] {if {$name in $sliced} continue; set name}]

set cache_gap "[microns [expr {[$core yMin] + $cache_height + [um 2]}]]-[microns [expr {[$core yMax] - $cache_height - [um 2]}]]"
set_io_pin_constraint -region right:$cache_gap -pin_names [ports_matching {iommu_* db_*}]

set_io_pin_constraint -region left:* -pin_names [ports_matching {
  apb_* jtag_* scan_* test_mode irq rst_n
}]

foreach bus {
  m_axi_wdata m_axi_wstrb m_axi_araddr m_axi_awaddr
  iommu_req_page iommu_rsp_page
  apb_paddr apb_pwdata apb_prdata scan_in scan_out
} {
  set_io_pin_constraint -group -order -pin_names [bus_bits "$bus\\\[*\\\]"]
}

set ring_box [[lindex $ring 0] getBBox]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance 4 -min_distance_in_tracks \
  -exclude left:[microns [expr {[$ring_box yMin] - [um 2]}]]-[microns [expr {[$ring_box yMax] + [um 2]}]]
