# Release 1.2's configuration, kept as the record of change 1. It runs from
# a checkout of f5f4bef, where it stands in signoff/ and build/eco is made.
# TXG sign-off configuration of the metal-only ECO on the routed base
include = ["signoff/txg.limits.toml", "signoff/txg_bumps.toml"]
name = "txg-eco"
design = "build/eco/src/design.json"

# The timing audit of each mode reads every port and path group twice at
# 134,000 cells, which took longer than the default hour.
patience = 4

[vars]
layout = "build/eco/pnr/final/txg.def"

# The patched RTL, synthesized, is what the changed netlist is proved equal to
[files]
synth = "build/eco/syn/txg_synth.v"
def = "$layout"
gds = "build/eco/pnr/final/txg.gds"

# Frozen base
# The change is made in metal on the routed base: its cells, fill, ports,
# pins and outline stay, and so do the layers above the signal routing,
# which carry only the power grid. The start is the base's DEF, because the
# sign-off's database reader is older than the layout tool's .odb.
[frozen]
start = "build/pnr/final/txg.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 is a metal-only change of the release 1.2 base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/txg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txg_shift.sdc"]

# Macros
# The run-time Liberty copies carry the specification's energy per access
# and the kit's timing. They have a typical view only, which serves every
# corner here.
[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/lib/fakeram7_64x256.lib", typical = "build/lib/fakeram7_64x256.lib", fast = "build/lib/fakeram7_64x256.lib" }
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { slow = "build/lib/fakeram7_128x64.lib", typical = "build/lib/fakeram7_128x64.lib", fast = "build/lib/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched into chains after placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_link.request_toggle", "u_register_link.ack_toggle", "u_tap.bist_run", "u_mbist.bist_done"]
reason = "the register crossing's request and acknowledge toggles, the BIST run level and BIST done, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_link.request_held", "u_register_link.response_held"]
reason = "held while its toggle crosses, and taken on the edge after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.bist_fail"]
reason = "held until the next run, and read by the TAP only while the synchronized done bit is set"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "released through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_jtag_reset_in_core.first_stage"]
reason = "released into the core through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_tap.*"]
reason = "TRST clears the TAP asynchronously, as IEEE 1149.1 has it, and is released while TCK is stopped or TMS is high, so the controller stays in Test-Logic-Reset"

# Structure
# The spare and revision cells need no entry: their inputs are on tie cells
# and their outputs open, which the structure check does not report.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB subordinate starts a transfer on PSEL and always answers in the access phase or later, so PENABLE carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "OKAY and EXOKAY are both success, so only bit 1 of a response is read"

# Hand-off views
# The abstract, the timing views and the mode constraints of the changed
# layout are committed, and must equal those of this build
[[rebuilt]]
committed = "handoff/txg.lef"
built = "build/eco/handoff/txg.lef"

[[rebuilt]]
committed = "handoff/txg.*.lib"
built = "build/eco/handoff/txg.*.lib"

[[rebuilt]]
committed = "handoff/txg_*.sdc"
built = "build/eco/handoff/txg_*.sdc"
