# The flow's constraints and one that matches nothing
source constraints/txg_flow.sdc
set_load 4 [get_ports no_such_port]
