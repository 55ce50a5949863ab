# Electrical repair after placement
source $::env(FLOW_DIR)/setup.tcl
load_stage 3_2_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
buffer_ports -inputs

# Port buffers stay
# At 833 ps the setup repair after the tree took the buffer of jtag_trst_n
# out, which left the pin on three loads. The net from each input pin to its
# own buffer is therefore left as it is by every later repair.
set port_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
puts "input port nets kept: [llength $port_nets]"

repair_design

report_design_area
save_stage 3_3_repair
