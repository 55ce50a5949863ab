# TXG sign-off settings that both speed grades share
# Each grade's configuration includes this file with its own limits, and
# names its modes with the grade's constraints. Both read the same layout.

[files]
synth = "build/syn/txg_synth.v"
def = "build/pnr/final/txg.def"
gds = "build/pnr/final/txg.gds"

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
# The abstract and the timing views serve both grades. Each grade's mode
# constraints are committed beside them.
[[rebuilt]]
committed = "handoff/txg.lef"
built = "build/handoff/txg.lef"

[[rebuilt]]
committed = "handoff/txg.*.lib"
built = "build/handoff/txg.*.lib"

[[rebuilt]]
committed = "handoff/txg_*.sdc"
built = "build/handoff/txg_*.sdc"
