# TXG sign-off at the 1.06 GHz grade (943 ps), on the same layout
# The design file is design.json with the core clock at this grade's period,
# written by make grade-design, so that the bench and the clock targets
# follow the grade.
include = ["signoff/txg.limits.toml", "signoff/txg_bumps.toml", "signoff/txg_block.toml"]
name = "txg"
design = "build/grade/design_1060.json"

# The timing audit of each mode reads every port and path group twice at
# 125,000 cells, which took longer than the default hour.
patience = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txg_func.sdc"]
vars = { TXG_GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/txg_shift.sdc"]
vars = { TXG_GRADE = "1060" }
