# TXG sign-off at the 1.2 GHz grade (833 ps), at which the layout is closed
include = ["signoff/txg_1200.limits.toml", "signoff/txg_bumps.toml", "signoff/txg_block.toml"]
name = "txg_1200"
design = "design.json"

# The timing audit of each mode reads every port and path group twice at
# 125,000 cells, which took longer than the default hour.
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txg_func.sdc"]
vars = { TXG_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/txg_shift.sdc"]
vars = { TXG_GRADE = "1200" }

# Energy per core cycle of the virus workload at TT
# Release 1.2 drew 81.651 mW at 943 ps, 77.0 pJ a cycle. The grade may take
# 5% more a cycle (specification, section Speed grades).
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 80.85
