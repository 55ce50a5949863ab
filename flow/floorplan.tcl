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

# Placement site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}

# Frozen outline
# The core must hold the scan netlist at the planned 52% utilization.
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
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
