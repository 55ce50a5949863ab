# TXG

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one for each 200 Gb/s port. A doorbell wakes one of 64 transmit queues, walker contexts fetch the queue's descriptors over a 256-bit AXI4 manager port, a two-stage translation cache maps guest I/O addresses to host pages, the buffers are read into a reorder buffer and stitched into whole packets on a 256-bit AXI4-Stream, and used descriptors are written back. It is one flat block in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 13 SRAM macros.

![Routed layout](runs/txg_routed.png)

The picture is the routed design of run `route-2` (commit `f34f384`): the reorder buffer's eight macros in the centre, the four translation macros in the east corners and the ring-state macro on the west, with the lower metal layers shown. The clean rebuild of `signoff-2` gave the same layout.

**The design is not signed off.** `make signoff` from a clean checkout of commit `6330d85` (run `signoff-2`) passed 24 checks of the sign-off and failed four that read one timing audit, which ran past its time-out. Those four are in `signoff/pending`.

## Targets and results

Figures come from run `signoff-2` (commit `6330d85`) unless the table names another. Later commits change the bench, the documents, the sign-off's time-out and the build's stamps, not the RTL, the constraints or the layout scripts.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup and hold | 943 ps at SS, every mode and corner | sign-off slack passes all 42 items (func and shift, SS, TT and FF, extracted parasitics): setup +53.2 ps at SS, hold +11.2 ps at FF | `signoff-2` |
| Port budgets | AXI4 and stream 377 ps, doorbell 424 ps, IOMMU 519 ps, APB 5 ns | within the slack above; sign-off's port-budget audit (sdc) timed out | `signoff-2` |
| Stream throughput | 875 beats per 1,000 cycles or more | 889 | bench `+test=throughput`, `signoff-2` |
| Nested hit latency | 7 cycles or less | 6 cycles, held by an assertion in every bench run | bench |
| Ring-index loop | one cycle | held by an assertion in every bench run | bench |
| Core clock skew | 80 ps or less | 35.3 ps at SS, 29.5 ps at TT, 26.8 ps at FF, over every flip-flop and macro clock pin | `signoff-2` |
| SLVT cells | 25% or less | 0.02% of 134,430 standard cells | `signoff-2` |
| Static IR drop at 1.25 times virus power | 3% at every instance, 2% at every clock-tree cell, per rail | VDD 1.32% (clock tree 1.32%), VSS 1.41% (clock tree 1.28%), at 104.9 mW; estimate | `signoff-2` |
| Outline | 1.6:1 at 52% starting utilization | core 288.36 x 180.36 um (1.599:1), 52.0%; die 295.27 x 184.68 um | `signoff-2` |
| Cells | about 50,000 (estimate) | 112,564 after synthesis, 122,079 standard cells placed, 134,430 routed, `WALKERS` = 4 | `signoff-2` |
| Memory BIST and scan on the final netlist | every macro and every chain | BIST passes on all 13 macros; all 16 chains shift (27,410 flops); four-state: no control output unknown after reset | `signoff-2` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks, sdc, constrained and exceptions not judged (audit time-out) | `signoff-2` |

Figures that rest on the macros' typical-only timing or power are estimates. The cell count is more than twice the specification's estimate, mostly flip-flop storage that the throughput needs, as `runs/first-synthesis.rst` explains. The IR map of `signoff-2` is `runs/txg_ir_map_estimate.png`, written by `scripts/ir_drop.py`.

## RTL freeze

The RTL is frozen at commit `689b5bd` with `WALKERS` = 4, and has not changed since. The outline for that netlist is a 288.36 x 180.36 um core (52,009 um2) in a 295.27 x 184.68 um die (54,531 um2). From freeze on, CI also runs the coverage check, and an RTL change needs a reason from a report, a review finding or a failing test. The specification gives the derivation.

## Status

Done:
- Specification, interface and unit documents, the review table with its 27 findings, integration notes (`doc/`).
- Murphi models of the ring protocol and the walker pipeline, and the Python reference model with its cases (`model/`, `tests/cases/`).
- The whole RTL at full size with all 13 macros behind wrappers (`rtl/`), frozen.
- The self-checking testbench, 11 runs, all passing on the RTL and on both netlists, with coverage and the mutant check passing (`tb/`).
- Constraints by mode, the sign-off configuration, synthesis, and the whole flow from floorplan to GDS with scan, clock tree, routing, an ECO stage and the hand-off views (`constraints/`, `signoff/`, `flow/`, `tools/`).
- The project's checks: floorplan, equivalence of the placed netlist with the RTL, clock skew, SLVT, IR, scan shift, four-state and netlist BIST, each seen to fail on its bad case (`scripts/`, `tools/`).
- `make signoff` from a clean checkout, recorded in `runs/signoff.csv` (`runs/clean-signoff.rst`). The bench's later cases (commit `7dba819`) passed bench, coverage, mutants and gate simulation of both netlists on the same layout.

Open:
- The sign-off's timing audit (checks clocks, sdc, constrained and exceptions) ran past its one-hour time-out in `signoff-2`. The configuration now allows four hours, and that run had not finished when these figures were taken.
- The cell count is 2.25 times the specification's estimate; it passes the sign-off's size check.
- Three mutants of the default draw survive with no effect that we could find at the ports (`runs/clean-signoff.rst`).
- Every miss is listed in `signoff/pending`.

Known weaknesses, found by reasoning or in the logs and not yet acted on:
- The completion writer retires about 0.11 packets a cycle, and 256-byte packets at seven beats in eight cycles need 0.109, so it has little margin at the throughput target.
- The translation unit's request ready is gated combinationally by the synchronized core reset, so a reset-to-output path reaches the walkers in the same cycle.
- The flow inserts about 7,300 hold buffers (clock-tree and routing stages). Scan chains are ordered by location only, not by clock-tree leaf, and shift paths between leaves are a likely share of those buffers; the share was not measured.
- Every setting of the layout flow stands in `flow/flow.mk`, whose contents the floorplan stage depends on, so any edit to it reruns the flow from the floorplan.
- The bench drives the core-side ports on the core clock's edge (`tb/README.rst`, Known gaps).

## Building

`make` synthesizes the block. `make pnr-place` runs the layout through detailed placement, `make bench` runs the testbench, `make ci` runs what CI runs (the test command of `.ci/run`), `make pnr-views` builds the hand-off views (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC), and `make signoff` rebuilds everything to GDS, runs the whole sign-off and then the project's own checks. Build results go to `build/`, which may be a link to a cache folder.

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
| `runs/` | Table of runs, their records and the layout picture |
