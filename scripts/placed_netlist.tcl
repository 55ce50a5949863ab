# Netlist of a placed layout, for the netlist simulations before the final
# netlist exists

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
