# TXG

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one for each 200 Gb/s port. A doorbell wakes one of 64 transmit queues, walker contexts fetch the queue's descriptors over a 256-bit AXI4 manager port, a two-stage translation cache maps guest I/O addresses to host pages, the buffers are read into a reorder buffer and stitched into whole packets on a 256-bit AXI4-Stream, and used descriptors are written back. It is one flat block in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 13 SRAM macros.

![Placed layout](runs/txg_place.png)

The picture is the placed design of run `place-2` (commit `ac9b354`): the reorder buffer's eight macros in the centre, the four translation macros in the east corners and the ring-state macro on the west.

**The design is not signed off.** It has been synthesized and placed on its floorplan; clock tree, routing and the whole sign-off are still open.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 943 ps | WNS +7.0 ps after placement, ideal clocks (estimate) | `place-2`, `ac9b354` |
| Stream throughput | 875 beats per 1,000 cycles or more | 889 | bench `+test=throughput`, `ac9b354` |
| Nested hit latency | 7 cycles or less | 6 cycles, held by an assertion in every bench run | bench, `ac9b354` |
| Ring-index loop | one cycle | held by an assertion in every bench run | bench, `ac9b354` |
| SLVT cells | 25% or less | 0.2% after synthesis | `syn-1`, `ac9b354` |
| Outline | 1.6:1 at 52% starting utilization | core 288.36 x 180.36 um (1.599:1), 52.0% | `place-2`, `ac9b354` |
| Cells | about 50,000 (estimate) | 112,564 after synthesis, `WALKERS` = 4 | `syn-1`, `ac9b354` |
| Port budgets | AXI4 and stream 377 ps, doorbell 424 ps, IOMMU 519 ps, APB 5 ns | in the constraints; met after placement with ideal clocks | `place-2` |
| Core clock skew | 80 ps or less | open: no clock tree on this commit | |
| Static IR drop at 1.25 times virus power | 3% per rail, 2% at clock-tree cells | open: no routed layout on this commit | |
| Sign-off | SIGNOFF PASS | lock, design, bench and mutants pass; the rest is open | `ac9b354` |

Figures that rest on the macros' typical-only timing or power are estimates. The cell count is more than twice the specification's estimate, mostly flip-flop storage for the throughput, as `runs/first-synthesis.rst` explains.

## Status

Done:
- Specification, interface and unit documents, the review table with its 23 findings (`doc/`).
- Murphi models of the ring protocol and the walker pipeline, and the Python reference model with its cases (`model/`, `tests/cases/`).
- The whole RTL at full size with all 13 macros behind wrappers (`rtl/`).
- The self-checking testbench, 11 runs, all passing, and the mutant check (`tb/`).
- Constraints by mode, the sign-off configuration, synthesis, and the flow through placement on the designed floorplan with scan (`constraints/`, `signoff/`, `flow/`).
- The floorplan check, equivalence of the placed netlist with the RTL, and the project's IR, scan-shift, four-state and netlist BIST checks (`scripts/`, `tools/`).

Open:
- Clock tree, routing, GDS, the hand-off views and the whole sign-off in both modes.
- Coverage and RTL freeze.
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
