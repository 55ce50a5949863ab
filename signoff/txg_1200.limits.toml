# TXG transmit gather engine, 1.2 GHz speed grade: the specification's limits
# The grade runs the core clock at 833 ps at the same slow corner and keeps
# every other limit of the 1.06 GHz grade. Port budgets keep the same share
# of the core period as in that grade: AXI4 and AXI4-Stream 40%, doorbell
# 45%, IOMMU port 55%.
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; the ceiling is twice that
cells = 100000

[limits]
# sign-off holds drop at 1.0 times the virus workload's power; the
# specification's 3% at 1.25 times that power is 2.4% at 1.0 times
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

[timing]
max_delay_ns = 0.833

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "jtag_tck"
modes = ["func", "shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# functional port budgets; the first entry that matches binds
[[timing.port]]
name = ["db_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["iommu_*"]
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["jtag_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4 and AXI4-Stream, and every other port
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput: a stream beat on 7 of every 8 cycles
[[goal]]
figure = "bench_stream_beats_per_kcycle"
min = 875

# the outline of the 1.06 GHz grade, so that the grade takes its place
[[goal]]
figure = "die_area_um2"
max = 54531
