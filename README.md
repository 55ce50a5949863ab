# TXG

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one for each 200 Gb/s port. A doorbell wakes one of 64 transmit queues, walker contexts fetch the queue's descriptors over a 256-bit AXI4 manager port, a two-stage translation cache maps guest I/O addresses to host pages, the buffers are read into a reorder buffer and stitched into whole packets on a 256-bit AXI4-Stream, and used descriptors are written back. It is one flat block in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 13 SRAM macros.

![Routed layout](runs/txg_routed.png)

The picture is the routed design of run `route-2` (commit `f34f384`): the reorder buffer's eight macros in the centre, the four translation macros in the east corners and the ring-state macro on the west, with the lower metal layers shown.

**The design is not signed off.** The whole sign-off ran once on the routed layout of `route-2` (run `signoff-1`); what it left open is in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup and hold | 943 ps at SS, every mode and corner | sign-off slack passes all 42 items (func and shift, SS, TT and FF, extracted parasitics); the flow's own final figures are +46.0 ps setup at SS and +11.7 ps hold at FF | `signoff-1`, `route-2`, `f34f384` |
| Port budgets | AXI4 and stream 377 ps, doorbell 424 ps, IOMMU 519 ps, APB 5 ns | within the slack above | `signoff-1` |
| Stream throughput | 875 beats per 1,000 cycles or more | 889 | bench `+test=throughput`, `signoff-1` |
| Nested hit latency | 7 cycles or less | 6 cycles, held by an assertion in every bench run | bench, `signoff-1` |
| Ring-index loop | one cycle | held by an assertion in every bench run | bench, `signoff-1` |
| Core clock skew | 80 ps or less | 35.3 ps at SS, 29.5 ps at TT, 26.8 ps at FF, over every flip-flop and macro clock pin | `route-2` |
| SLVT cells | 25% or less | 0.02% (31 of 134,430 standard cells) | `route-2` |
| Static IR drop at 1.25 times virus power | 3% at every instance, 2% at every clock-tree cell, per rail | VDD 1.32% (clock tree 1.32%), VSS 1.41% (clock tree 1.28%), at 105 mW; estimate | `route-2` with the power of `signoff-1` |
| Outline | 1.6:1 at 52% starting utilization | core 288.36 x 180.36 um (1.599:1), 52.0% | `route-2` |
| Cells | about 50,000 (estimate) | 112,564 after synthesis, 134,430 standard cells routed, `WALKERS` = 4 | `syn-1`, `route-2` |
| Sign-off | SIGNOFF PASS | not yet: see Open below | `signoff-1` |

Figures that rest on the macros' typical-only timing or power are estimates. The cell count is more than twice the specification's estimate, mostly flip-flop storage that the throughput needs, as `runs/first-synthesis.rst` explains. The IR map is `runs/txg_ir_map_estimate.png`.

## Status

Done:
- Specification, interface and unit documents, the review table with its 27 findings, integration notes (`doc/`).
- Murphi models of the ring protocol and the walker pipeline, and the Python reference model with its cases (`model/`, `tests/cases/`).
- The whole RTL at full size with all 13 macros behind wrappers (`rtl/`).
- The self-checking testbench, 11 runs, all passing, with coverage and the mutant check passing (`tb/`).
- Constraints by mode, the sign-off configuration, synthesis, and the whole flow from floorplan to GDS with scan, clock tree, routing, an ECO stage and the hand-off views (`constraints/`, `signoff/`, `flow/`, `tools/`).
- The project's checks: floorplan, equivalence of the placed netlist with the RTL, clock skew, SLVT, IR, scan shift, four-state and netlist BIST, each seen to fail on its bad case (`scripts/`, `tools/`).
- One whole sign-off run on the routed layout (`runs/first-signoff.rst`).

Open:
- Gate simulation of the synthesized netlist fails three runs while the routed netlist passes them all; the cause is not found yet.
- The structure and crossings checks were mended in the configuration after `signoff-1` and have not been run again.
- The run has not been recorded in `runs/signoff.csv`, and RTL freeze is not declared.
- The DRC, routing, clocks, mutants and goals checks of `signoff-1` had not reported when these figures were taken.
- Every miss is listed in `signoff/pending`.

## Building

`make` synthesizes the block. `make pnr-place` runs the layout through detailed placement, `make bench` runs the testbench, `make ci` runs what CI runs (the test command of `.ci/run`), and `make signoff` runs the whole sign-off. Build results go to `build/`, which may be a link to a cache folder.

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
