# Clock of the skew check's detour case (ps)
create_clock -name clk -period 943 [get_ports clk]
