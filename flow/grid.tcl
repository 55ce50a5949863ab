# Power grid, M1 to M9
# Bumps on a 50 um grid feed M9. M8 and M9 are for supply only, so their
# straps are as wide as the layers allow and fill two thirds of each layer,
# eight pairs to a bump pitch; three or four straps of each rail run under
# every 20 um pad. M5 to M7 carry the current down to the rails, at twice
# the density over the reorder buffer and the stitcher north of it.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains Core -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins

# Offsets place strap centres, counted from the core's lower-left corner
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set dense_west [expr {double($rob_x) / $dbu - $core_x}]
set dense_east [expr {double($rob_x + $rob_span) / $dbu - $core_x}]
set dense_south [expr {double($rob_y) / $dbu - $core_y}]
set dense_north [expr {double([$core dy]) / $dbu}]

# M5 and M6, with a second set between them over the dense area
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 \
  -offset [expr {ceil($dense_west / 2.16) * 2.16 + 1.08}] \
  -number_of_straps [expr {int(($dense_east - $dense_west) / 2.16)}]
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 \
  -offset [expr {ceil($dense_south / 4.32) * 4.32 + 1.62}] \
  -number_of_straps [expr {int(($dense_north - $dense_south) / 4.32)}]

# M7 straps take the two free tracks of a reserved group, VDD then VSS
set noc_step [expr {double([lindex $noc_tracks $::env(NOC_TRACK_STEP)] - [lindex $noc_tracks 0]) / $dbu}]
set free_track [expr {double([lindex $noc_tracks 1]) / $dbu}]
set m7_offset [expr {$free_track + ceil(($core_x - $free_track) / $noc_step) * $noc_step - $core_x}]
set m7_pitch [expr {24 * $noc_step}]
add_pdn_stripe -grid core_grid -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core_grid -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch \
  -offset [expr {$m7_offset + ceil($dense_west / $m7_pitch) * $m7_pitch + $m7_pitch / 2}] \
  -number_of_straps [expr {int(($dense_east - $dense_west) / $m7_pitch)}]

# M8 and M9 over the whole block, VDD at 19.375 um and VSS at 22.5 um plus
# multiples of 6.25 from the die's corner, where the bump grid starts. A
# pad of either net then covers three straps of its own. Straps of 2 um need
# 1 um of space.
add_pdn_stripe -grid core_grid -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 \
  -offset [expr {fmod(19.375 - $core_y, 6.25)}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 \
  -offset [expr {fmod(19.375 - $core_x, 6.25)}] -extend_to_boundary

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across their M4 supply pins
# Each macro's straps continue the core's M5 straps. A macro grid counts its
# offset from the macro's own edge, and a strap that stops a fraction of a
# pitch beside the next one breaks end-of-line spacing at the macro's edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_x [expr {double([[$inst getBBox] xMin]) / $dbu - $core_x}]
  set macro_offset [expr {fmod(0.54 - $macro_x, 2.16)}]
  if {$macro_offset < 0} {
    set macro_offset [expr {$macro_offset + 2.16}]
  }
  # The grid takes a regular expression, read as a Tcl list, so every
  # character of the name that is not a word character matches as '.'.
  regsub -all {[^A-Za-z0-9_]} [$inst getName] . name_pattern
  regsub -all {[^A-Za-z0-9_]+} [$inst getName] _ grid_name
  set grid_name "macro_$grid_name"
  define_pdn_grid -name $grid_name -macro -instances "^$name_pattern\$" \
    -voltage_domains Core -halo 0 -grid_over_boundary
  add_pdn_stripe -grid $grid_name -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset $macro_offset
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M6}
}

pdngen
