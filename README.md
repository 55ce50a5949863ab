# TXG

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one for each 200 Gb/s port. A doorbell wakes one of 64 transmit queues, walker contexts fetch the queue's descriptors over a 256-bit AXI4 manager port, a two-stage translation cache maps guest I/O addresses to host pages, the buffers are read into a reorder buffer and stitched into whole packets on a 256-bit AXI4-Stream, and used descriptors are written back. It is one flat block in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 13 SRAM macros.

![Routed layout](runs/txg_routed.png)

The picture is the routed design of run `signoff-3` (commit `91a5178`), drawn by `make pnr-picture-routed`: the reorder buffer's eight macros in the centre, the four translation macros in the east corners and the ring-state macro on the west, with the lower metal layers shown.

**Release 1.0 is signed off.** Release 1.0 is commit `c44466e`. `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout of it (run `release-1`) ended in SIGNOFF PASS with 30 checks passing and none failing or open, and the project's own checks all passed on the same build. `signoff/pending` is empty. The section Release 1.0 below gives the exit criteria and the hand-off.

## Targets and results

Figures come from run `release-1` (commit `c44466e`), whose layout is byte for byte that of `signoff-3` (commit `91a5178`). `runs/signoff.csv` holds the figures of `signoff-3`, and the record check of `release-1` found its own within 2% of them. The commits after `c44466e` add the release record, the IR map of `release-1` and documents only.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup and hold | 943 ps at SS, every mode and corner | sign-off slack passes all 42 items (func and shift, SS, TT and FF, extracted parasitics): setup +41.6 ps at SS, hold +10.5 ps at FF | `release-1` |
| Port budgets | AXI4 and stream 377 ps, doorbell 424 ps, IOMMU 519 ps, APB 5 ns | within the slack above; the constraints audit (clocks, sdc, constrained, exceptions) passes | `release-1` |
| Stream throughput | 875 beats per 1,000 cycles or more, packets of 256 bytes and up | 888 at 256 bytes, 953 at 512, 984 at 1,500, 994 at 4,096, 997 at 9,000; the least is the figure | bench `+test=throughput`, `release-1` |
| Nested hit latency | 7 cycles or less | 6 cycles, held by an assertion in every bench run | bench |
| Ring-index loop | one cycle | held by an assertion in every bench run | bench |
| Core clock skew | 80 ps or less | 32.9 ps at SS, 24.3 ps at TT, 25.5 ps at FF, over every flip-flop and macro clock pin | `release-1` |
| SLVT cells | 25% or less | 0.01% of the standard cells | `release-1` |
| Static IR drop at 1.25 times virus power | 3% at every instance, 2% at every clock-tree cell, per rail | VDD 1.40% (clock tree 1.40%), VSS 1.40% (clock tree 1.29%), at 105.8 mW; estimate | `release-1` |
| Outline | 1.6:1 at 52% starting utilization, die at most 54,531 um2 | core 288.36 x 180.36 um (1.599:1), 51.98%; die 295.27 x 184.68 um (54,531 um2) | `release-1` |
| Cells | about 50,000 (estimate) | 112,216 after synthesis, 121,804 standard cells placed, 133,640 routed, `WALKERS` = 4 | `release-1` |
| Memory BIST and scan on the final netlist | every macro and every chain | BIST passes on all 13 macros; all 16 chains shift (27,410 flops); four-state: no control output unknown after reset | `release-1` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`: 30 passed, none failed | `release-1` |

Figures that rest on the macros' typical-only timing or power are estimates. The cell count is more than twice the specification's estimate, mostly flip-flop storage that the throughput needs, as `runs/first-synthesis.rst` explains. Sign-off's own static drop at 1.0 times the virus power (82.0 mW) is 0.86% on VDD and 0.83% on VSS. `runs/closure.rst` holds the record of `signoff-3`.

## RTL freeze

The RTL is frozen at commit `689b5bd` with `WALKERS` = 4, and has not changed since. The outline is a 288.36 x 180.36 um core (52,009 um2) in a 295.27 x 184.68 um die (54,531 um2), which the floorplan takes from the flow settings and the locked limits hold as a goal. When the crossing exceptions were restated, synthesis, which reads the flow constraints, mapped the same RTL to 112,216 cells in place of 112,564. From freeze on, CI also runs the coverage check, and an RTL change needs a reason from a report, a review finding or a failing test. The specification gives the derivation.

## Status

Done:
- Specification, interface and unit documents, the review table with its 27 findings, integration notes (`doc/`).
- Murphi models of the ring protocol and the walker pipeline, and the Python reference model with its cases (`model/`, `tests/cases/`).
- The whole RTL at full size with all 13 macros behind wrappers (`rtl/`), frozen.
- The self-checking testbench, 12 runs, all passing on the RTL and on both netlists, with coverage and the mutant check passing (`tb/`). The throughput run measures five packet sizes, and a sweep run catches a lookup let through during an invalidation.
- Constraints by mode, the sign-off configuration, synthesis, and the whole flow from floorplan to GDS with scan, clock tree, routing, an ECO stage and the hand-off views (`constraints/`, `signoff/`, `flow/`, `tools/`). Each crossing exception names its launching registers, and `scripts/crossing_bounds.tcl` showed the same bound on every path between clocks before and after that change.
- The project's checks: floorplan (with the frozen outline), equivalence of the placed netlist with the RTL, clock skew, SLVT, IR, scan shift, four-state and netlist BIST, each seen to fail on its bad case (`scripts/`, `tools/`).
- `make signoff` from a clean checkout ends in SIGNOFF PASS, recorded in `runs/signoff.csv` (`runs/closure.rst`).
- Integration notes for the chip team: pins, clocks and their latency, resets, the test port with every chain's length, the M7 reservation, bumps, the share of the IR budget left to the chip and the caveats of each view (`doc/integration.rst`).
- A check of the LEF abstract itself (M7 reservation, obstructions over every routed shape, pins against the netlist and Liberty), passing on the closure views and failing on its bad case (`scripts/check_abstract.py`).
- The hand-off views in `handoff/`: the LEF abstract, Liberty at SS, TT and FF, both modes' constraints with their reference registers resolved, and the IR map, held to each build by sign-off's rebuilt check. The GDS, netlist and SPEF are listed there by checksum, and `make handoff-check` holds a new build to them byte for byte.
- The Liberty views compared with sign-off's timing at 17 sample ports and every corner (`make model-compare`, `runs/release-1.0.rst`). The views' clock-to-output arcs carry no on-chip-variation derate, and the integration notes give the derate that the chip must apply to the instance.
- Every clocked input of the bench changes a fixed delay after its launching edge, so no netlist simulation can race (`tb/README.rst`).
- Release 1.0 (below).

Open:
- The GDS, the final netlist and the SPEF are handed over by checksum and rebuilt by `make handoff`, not committed, because the project keeps no layout data, netlists or extractions in the repository.
- `make bench` builds with the team's simulator, whose cycle counts differ from the Verilator build's; the cause is not traced (`tools/README.rst`).
- The cell count is 2.24 times the specification's estimate; it passes the sign-off's size check.
- Two mutants of the default draw survive. `runs/closure.rst` shows why neither can change an output in a reachable state: the completion writer's table index away from its scan state, and `EXERCISE_MACROS` writes to idle reorder-buffer slots.

Known weaknesses, found by reasoning or in the logs and not yet acted on:
- Throughput at 256 bytes has 13 beats of margin (888 against 875). The splitter's completion-record queue of 32 entries was full on two thirds of the window's cycles in a probe build, and with every packet in two buffers the figure was 878 to 880. That queue is the place to add margin.
- The translation unit's request ready is gated combinationally by the synchronized core reset, so a reset-to-output path reaches the walkers in the same cycle.
- The flow's repair reports list about 7,000 hold buffers (clock-tree and routing stages), and 10,299 cells of the final layout carry the hold repair's name. Scan chains are ordered by location only, not by clock-tree leaf, and shift paths between leaves are a likely share of those buffers; the share was not measured.
- Every setting of the layout flow stands in `flow/flow.mk`, whose contents the floorplan stage depends on, so any edit to it reruns the flow from the floorplan.
- Synthesis is timing-driven and reads the flow constraints, so a change to them that keeps every bound can still change the netlist, as the restated exceptions did.
- The sign-off's constraints audit takes about 70 minutes a mode at this size, longer than its default time-out, so the configuration keeps `patience = 4`.
- The Liberty views read the setup of `m_axis_tready` and `db_valid` 5 to 8 ps worse than the flat layout at SS, even at the tables' own grid points. The error is on the safe side, and its cause inside the view writer was not found.
- The layout flow's timer takes an output's reference register on the capture side with a pessimism credit, where sign-off takes it on the path's own side without one, so the flow sees the output budgets of `clk` about 35 ps tighter than sign-off does. It is on the safe side.
- The resolved mode constraints take each clock's reference register from the layout's own extraction, and sign-off picks a neighbour at each corner. Swapping them moved input slacks by 2 ps or less.

## Release 1.0

| Item | Release 1.0 |
| --- | --- |
| Commit | `c44466e` |
| Run | `release-1`: `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout with an empty build folder, 2 hours 59 minutes |
| Verdict | SIGNOFF PASS, 30 checks passed, none failed; `signoff/pending` empty; the project's 8 steps passed |
| Hand-off | `handoff/`: LEF abstract, Liberty at SS, TT and FF, both modes' SDC, IR map and report (estimates), and the checksums of the GDS, netlist and SPEF |
| Record | `runs/release-1.0.rst` |

The four exit criteria hold on that one build:

| Exit criterion | Figure | Run |
| --- | --- | --- |
| Sign-off passes with timing closed after the last grid or clock change | SIGNOFF PASS; setup +41.6 ps at SS, hold +10.5 ps at FF over all 42 slack items | `release-1` |
| The project's IR script meets both limits on both rails under the virus | VDD 1.40% (clock tree 1.40%), VSS 1.40% (clock tree 1.29%) at 1.25 times virus power, against 3% and 2% | `release-1` |
| Measured throughput meets the requirement at every size | 888, 953, 984, 994, 997 beats per 1,000 cycles at 256 to 9,000 bytes, against 875 | `release-1` |
| Memory BIST and every scan chain pass in simulation on the final netlist | BIST on all 13 macros; 16 chains, 27,410 flops, no mismatch | `release-1` |

Every target of the table above is met. Nothing is open in `signoff/pending`. The items under Open and Known weaknesses above stay with the release: the GDS, netlist and SPEF are handed over by checksum, the Liberty views need an instance derate at the chip, and the listed weaknesses are not acted on.

## Building

`make` synthesizes the block. `make pnr-place` runs the layout through detailed placement, `make bench` runs the testbench, `make ci` runs what CI runs (the test command of `.ci/run`), `make handoff` builds the hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC) into `build/handoff/`, `make handoff-check` holds the GDS, netlist and SPEF to the checksums in `handoff/SHA256SUMS`, `make model-compare` times the Liberty views against the flat layout and a finished sign-off run, and `make signoff` rebuilds everything to GDS and the hand-off views, runs the whole sign-off and then the project's own checks. Build results go to `build/`, which may be a link to a cache folder.

The project needs the `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module a file, and the macros' simulation models |
| `tb/` | Top-level testbench, and the benches of the netlist checks |
| `model/` | Murphi models and the Python reference model |
| `tests/` | Case files and the inputs that show each check failing |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | Layout scripts and settings by stage |
| `scripts/` | The project's own checks and generators |
| `signoff/` | Sign-off configuration, locked limits, bump feed points, pending misses |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | Specification, interface, units, integration notes, review table |
| `handoff/` | The committed hand-off views, the IR map and the checksums of the views kept out of the repository |
| `runs/` | Table of runs, their records and the layout picture |
