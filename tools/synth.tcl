# Synthesis of txg at the slow corner, run by gatesyn

lassign $argv out_dir walkers threads macro_lib_dir
set rtl_files [lrange $argv 4 end]

set_thread_count $threads

# Standard cells, every flavour
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $kit_lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend cell_libs $kit_lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend cell_libs $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend cell_libs $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty -cache $out_dir/liberty_cache {*}$cell_libs

# Macros last, since the first library sets the units
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_liberty $macro_lib_dir/$macro.lib
}

# Cells left to the layout
# Scan flops come in by swap after the floorplan, so every flop used here
# must have a scan twin with QN only (DFFHQx4 and DFFLQx4 have none).
# The platform's smallest sizes and latches stay out as in the layout.
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# SLVT costs half again its area, so it is taken only where it buys time
set_layout_estimate -figures {leak_price 0.5}

# Registers pair by name with the RTL for sign-off's register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top txg -parameter WALKERS=$walkers {*}$rtl_files
link_design txg
read_sdc -read_dir /opt/signoff constraints/txg_flow.sdc

# The stages guide the equivalence checker and leave the netlist as it is
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/txg_results.txt
report_checks -path_count 20 > $out_dir/txg_timing.txt
report_cell_usage -flat > $out_dir/txg_cell_usage.txt

set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts $master
}

set flavours [dict create RVT 0 LVT 0 SLVT 0 macro 0]
set flops 0
set clock_gates 0
set total 0
dict for {master count} $counts {
  incr total $count
  switch -glob $master {
    fake* { dict incr flavours macro $count }
    *_ASAP7_75t_SL { dict incr flavours SLVT $count }
    *_ASAP7_75t_L { dict incr flavours LVT $count }
    *_ASAP7_75t_R { dict incr flavours RVT $count }
    default { error "unknown cell flavour: $master" }
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops $count
  }
  if {[string match ICG* $master]} {
    incr clock_gates $count
  }
}

set standard_cells [expr {$total - [dict get $flavours macro]}]
set report [open $out_dir/txg_cells.txt w]
puts $report "cells $total"
puts $report "standard_cells $standard_cells"
puts $report "macros [dict get $flavours macro]"
puts $report "flops $flops"
puts $report "clock_gates $clock_gates"
foreach vt {RVT LVT SLVT} {
  set share [expr {100.0 * [dict get $flavours $vt] / max(1, $standard_cells)}]
  puts $report [format "%s %d %.1f%%" $vt [dict get $flavours $vt] $share]
}
puts $report ""
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-28s %6d" $master [dict get $counts $master]]
}
close $report

write_netlist $out_dir/txg_synth.v
