# Macro placement by band
# Every macro has its pins on the left edge in M4, so R0 faces its pins west
# and MY east. No macro is turned. Bottom edges sit on the M4 track pitch,
# which puts every pin on a track.

set core [$block getCoreArea]
set m4_pitch [[$tech findLayer M4] getPitch]
set site_step [$site getWidth]

proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

proc place_at {inst x y orient} {
  global m4_pitch site_step
  $inst setOrient $orient
  $inst setLocation [expr {$x / $site_step * $site_step}] [expr {$y / $m4_pitch * $m4_pitch}]
  $inst setPlacementStatus FIRM
}

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# East: translation macros, stage 1 pair south and stage 2 pair north. In
# each pair the tags sit inside, facing the data across the channel.
set cache [macros_of fakeram7_64x256 4]
set cache_width [[[lindex $cache 0] getMaster] getWidth]
set cache_height [[[lindex $cache 0] getMaster] getHeight]
set cache_channel [um 20]
set outer_x [expr {[$core xMax] - $cache_width}]
set inner_x [expr {$outer_x - $cache_channel - $cache_width}]
set south_y [$core yMin]
set north_y [expr {[$core yMax] - $cache_height}]
place_at [lindex $cache 0] $inner_x $south_y MY
place_at [lindex $cache 1] $outer_x $south_y R0
place_at [lindex $cache 2] $inner_x $north_y MY
place_at [lindex $cache 3] $outer_x $north_y R0
set east_edge $inner_x

# Centre: reorder buffer, four pairs west to east by 64-bit slice. A pair
# holds one slice of both banks, so its channel carries that slice's write
# and read data. Backs of neighbouring pairs face each other.
set rob [macros_of fakeregfile_128x64 8]
set rob_width [[[lindex $rob 0] getMaster] getWidth]
set rob_height [[[lindex $rob 0] getMaster] getHeight]
set rob_channel [um 10]
set rob_gap [um 4]
set pair_width [expr {2 * $rob_width + $rob_channel}]
set rob_span [expr {4 * $pair_width + 3 * $rob_gap}]
set rob_x [expr {([$core xMin] + $east_edge - $rob_span) / 2}]
set rob_y [expr {round([$core yMin] + 0.55 * [$core dy] - $rob_height / 2.0)}]
for {set slice 0} {$slice < 4} {incr slice} {
  set pair_x [expr {$rob_x + $slice * ($pair_width + $rob_gap)}]
  place_at [lindex $rob $slice] $pair_x $rob_y MY
  place_at [lindex $rob [expr {$slice + 4}]] [expr {$pair_x + $rob_width + $rob_channel}] $rob_y R0
}

# West: ring-state macro flush with the edge, pins facing the scheduler
set ring [macros_of fakeram7_128x64 1]
set ring_height [[[lindex $ring 0] getMaster] getHeight]
set ring_y [expr {round([$core yMin] + 0.25 * [$core dy] - $ring_height / 2.0)}]
place_at [lindex $ring 0] [$core xMin] $ring_y MY

foreach inst [concat $cache $rob $ring] {
  set box [$inst getBBox]
  puts [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
