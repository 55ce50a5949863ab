# LEF abstract of the routed block, with the NoC tracks left open
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set final $::env(FINAL_DIR)/$::env(DESIGN_NAME)

write_abstract_lef $final.raw.lef

# M7 obstructions
# The writer turns the NoC blockages and the block's own M7 into one
# obstruction. They are dropped, and in their place each pair of free tracks
# between two reserved ones is covered, out to where a wire on a reserved
# track keeps its spacing. The reserved tracks stay open over the full height.
set noc_layer [$tech findLayer $::env(NOC_LAYER)]
set noc_tracks [[$block findTrackGrid $noc_layer] getGridX]
set half_wire [expr {[$noc_layer getWidth] / 2}]
set spacing [$noc_layer getSpacing]
set die [$block getDieArea]
set free_columns {}
for {set track 0} {$track + $::env(NOC_TRACK_STEP) < [llength $noc_tracks]} {incr track $::env(NOC_TRACK_STEP)} {
  set west [expr {[lindex $noc_tracks $track] + $half_wire + $spacing}]
  set east [expr {[lindex $noc_tracks [expr {$track + $::env(NOC_TRACK_STEP)}]] - $half_wire - $spacing}]
  lappend free_columns [format "      RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double($west) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($east) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
set last [lindex $noc_tracks end-[expr {([llength $noc_tracks] - 1) % $::env(NOC_TRACK_STEP)}]]
if {$last + $half_wire + $spacing < [$die xMax]} {
  lappend free_columns [format "      RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double($last + $half_wire + $spacing) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set input [open $final.raw.lef]
set output [open $final.lef w]
set in_obstruction 0
set layer ""
set written 0
while {[gets $input line] >= 0} {
  set word [lindex [string trim $line] 0]
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    if {!$written} {
      puts $output "    LAYER $::env(NOC_LAYER) ;"
      puts $output [join $free_columns "\n"]
      set written 1
    }
    set in_obstruction 0
  } elseif {$in_obstruction && $word eq "LAYER"} {
    set layer [string trim [lindex [string trim $line] 1] ";"]
    if {$layer eq $::env(NOC_LAYER)} {
      continue
    }
  }
  if {$in_obstruction && $layer eq $::env(NOC_LAYER) && $word ne "END"} {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $final.raw.lef
if {!$written} {
  error "the abstract has no obstruction section to take the M7 columns"
}
puts "abstract $final.lef: [llength $free_columns] M7 columns between the NoC tracks"
