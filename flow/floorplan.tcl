# Floorplan of txg
source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(PNR_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# Cell area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master [$master getName]]
  if {$scan_name ne "" && [lindex [clock_root $inst] 0] ni $::env(SCAN_EXCLUDE_CLOCKS)} {
    set master [$db findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core of the planned utilization and outline, in whole rows and sites
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins in the same proportion keep the die at the core's ratio
set margin_y $::env(CORE_MARGIN)
set margin_x [expr {round($margin_y / $::env(CORE_ASPECT_RATIO) / (2 * $site_width)) * 2 * $site_width}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)

source $::env(FLOW_DIR)/macros.tcl
check_macros

# NoC spine reservation
# Every third M7 track from the west edge of the die (0, 3, 6 and on), over
# its full height, belongs to the DPU. A blockage half a wire wide on each of them keeps the
# grid and the router off it. A full-width one would also keep the grid off
# the free tracks beside it, whose straps then sit at exactly minimum spacing.
set noc_layer [$tech findLayer $::env(NOC_LAYER)]
set noc_tracks [[$block findTrackGrid $noc_layer] getGridX]
set quarter_wire [expr {[$noc_layer getWidth] / 4}]
set die [$block getDieArea]
for {set track 0} {$track < [llength $noc_tracks]} {incr track $::env(NOC_TRACK_STEP)} {
  set x [lindex $noc_tracks $track]
  odb::dbObstruction_create $block $noc_layer \
    [expr {$x - $quarter_wire}] [$die yMin] [expr {$x + $quarter_wire}] [$die yMax]
}

tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/grid.tcl
check_supplies -floorplanning

report_design_area
save_stage 2_1_floorplan
