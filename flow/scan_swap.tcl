# Scan flops in place of plain flops
# Flops of the excluded clocks (the TAP's) stay as they are.
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] && ![string match ASYNC_DFF* $master_name]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  if {[lindex $root 0] in $::env(SCAN_EXCLUDE_CLOCKS)} {
    incr kept
    continue
  }
  set scan_name [scan_master $master_name]
  if {$scan_name eq "" || [lindex $root 1]} {
    error "[$inst getName] ($master_name) has no scan flop of its kind"
  }

  # Rebuild the instance under its own name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched by location, each flop shifts into itself,
  # so that no scan input is left unconstrained.
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_out]
  }
  [$flop findITerm SI] connect [$output getNet]
  incr swapped
}
global_connect
puts "scan flops $swapped, flops left out $kept"

check_supplies -floorplanning
report_design_area
save_stage 2_2_scan
