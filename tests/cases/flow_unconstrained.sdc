# Clocks alone, so that every port path is unconstrained
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
