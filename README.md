# TXG

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one for each 200 Gb/s port. A doorbell wakes one of 64 transmit queues, walker contexts fetch the queue's descriptors over a 256-bit AXI4 manager port, a two-stage translation cache maps guest I/O addresses to host pages, the buffers are read into a reorder buffer and stitched into whole packets on a 256-bit AXI4-Stream, and used descriptors are written back. It is one flat block in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with 13 SRAM macros.

![Routed layout](runs/txg_routed.png)

The picture is the routed design of release 1.2, drawn by `make eco-picture`: the layout of the engineering change on the base with spare cells, with the reorder buffer's eight macros in the centre, the four translation macros in the east corners and the ring-state macro on the west, and the lower metal layers shown. `runs/release-1.2.rst` also shows its placement with the spare groups, the spares that the change took and the revision cells marked (`make eco-picture-spares`).

**Release 1.2 is signed off.** Release 1.2 puts spare cells and revision cells into the base and adds an invalidation-done interrupt in metal alone, as the engineering change *TXG engineering change 1* (`eco/`). Its release run `release-3`, `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout of commit `f5f4bef` with an empty build folder, rebuilt the base and the change byte for byte to their checksums, ended in SIGNOFF PASS on the change's configuration and passed the project's 7 steps. The whole sign-off of the base (run `spares-1`, commit `ced5f2e`) and of the change (run `eco-1`, commit `d8358ab`) had each ended in SIGNOFF PASS on one build and recorded its figures, and `release-3` found every figure equal. `signoff/pending` is empty. The section Releases below gives every release, and `runs/release-1.2.rst` the record of 1.2.

## Targets and results

Figures come from run `eco-1`, the whole sign-off of release 1.2's layout (the engineering change on the base), and from the project's checks on the same build, at commit `d8358ab`. Figures of the base come from run `spares-1` on the same build. `runs/signoff.csv` holds the figures that both runs recorded, `txg` for the base and `txg-eco` for the change. The release run `release-3`, on a clean checkout of commit `f5f4bef`, rebuilt the same layout and measured every figure below again with the same result. The commits after `d8358ab` add documents, the sign-off records, the IR map of the change, a make target that compares the change's timing views, two CI steps and comments in the sign-off configurations, and change no layout; those after `f5f4bef` change documents and add the script and make target that draw the placement picture of the spares.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup and hold | 943 ps at SS, every mode and corner | sign-off slack passes all 42 items (func and shift, SS, TT and FF, extracted parasitics): setup +69.4 ps at SS, hold +5.0 ps at FF | `eco-1` |
| Port budgets | AXI4 and stream 377 ps, doorbell 424 ps, IOMMU 519 ps, APB 5 ns | within the slack above; the constraints audit (clocks, sdc, constrained, exceptions) passes | `eco-1` |
| Stream throughput | 875 beats per 1,000 cycles or more, packets of 256 bytes and up | 888 at 256 bytes, 953 at 512, 984 at 1,500, 994 at 4,096, 997 at 9,000; the least is the figure | bench `+test=throughput`, `eco-1` |
| Nested hit latency | 7 cycles or less | 6 cycles, held by an assertion in every bench run | bench |
| Ring-index loop | one cycle | held by an assertion in every bench run | bench |
| Core clock skew | 80 ps or less | 31.7 ps at SS, 27.9 ps at TT, 28.4 ps at FF, over every flip-flop and macro clock pin | `eco-1` |
| SLVT cells | 25% or less | 0.01% of the standard cells | `eco-1` |
| Static IR drop at 1.25 times virus power | 3% at every instance, 2% at every clock-tree cell, per rail | VDD 1.23% (clock tree 1.21%), VSS 1.40% (clock tree 1.30%), at 105.3 mW; estimate | `eco-1` |
| Outline | 1.6:1 at 52% starting utilization, die at most 54,531 um2 | core 288.36 x 180.36 um (1.599:1), 51.98%; die 295.27 x 184.68 um (54,531 um2) | `eco-1` |
| Cells | about 50,000 (estimate) | 112,211 after synthesis, 123,814 standard cells placed, 125,187 routed, `WALKERS` = 4 | `spares-1` |
| Spare cells | 1 to 3% of the standard-cell area, every row point within 30 um of a group with a flip-flop | 2,299 cells in 121 groups, 1.42%; 24.04 um at most | `spares-1` |
| Metal-only change | no cell added, removed, moved or resized | 0, 0, 0 and 0; 45 spares taken, 108 nets rerouted, the base's layers, ports, pins, outline and V7 to M9 unchanged | `eco-1` |
| Memory BIST and scan on the final netlist | every macro and every chain | BIST passes on all 13 macros; all 16 chains shift (27,652 flops); four-state: no control output unknown after reset | `eco-1` |
| Equivalence | the final netlist equals the RTL | the changed netlist equals the patched RTL | `eco-1` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` on a clean checkout (31 passed, none failed), and for the base (`spares-1`) and the change (`eco-1`) on one build | `release-3`, `spares-1`, `eco-1` |

Figures that rest on the macros' typical-only timing or power are estimates. The cell count is more than twice the specification's estimate, mostly flip-flop storage that the throughput needs, as `runs/first-synthesis.rst` explains. Sign-off's power for the virus run at TT is 81.65 mW on both the base and the changed layout (81.648 and 81.651 mW), against 81.44 mW in release 1.1, and its own static drop at that power is 0.69% on VDD and 0.84% on VSS on both layouts. `runs/release-1.2.rst` holds the record of release 1.2, with release 1.1's figure beside each of the base's.

## RTL freeze

The RTL is frozen at commit `689b5bd` with `WALKERS` = 4. The one change since is commit `e0a0bda` for release 1.2, which takes the version field of `ID` from the revision cells of `txg_revision`, still 0x01 in the base, because a constant folded into the read logic could not be changed in metal (*TXG specification*, section Spare cells and revision cells). The engineering change's RTL stands as a patch in `eco/`, applied to a copy, so `rtl/` stays as it is. The outline is a 288.36 x 180.36 um core (52,009 um2) in a 295.27 x 184.68 um die (54,531 um2), which the floorplan takes from the flow settings and the locked limits hold as a goal. When the crossing exceptions were restated, synthesis, which reads the flow constraints, mapped the same RTL to 112,216 cells in place of 112,564. From freeze on, CI also runs the coverage check, and an RTL change needs a reason from a report, a review finding or a failing test. The specification gives the derivation.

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
- Releases 1.0, 1.1 and 1.2 (below), each signed off by its release run from a clean checkout.
- Spare cells and revision cells in the base (`flow/spares.tcl`, `rtl/txg_revision.sv`): 121 groups, 2,299 cells, 1.42% of the standard-cell area, every row point within 24.0 um of a spare flop, measured by `make spares`, which fails on its bad case (`make spares-bad`). The base's whole sign-off run `spares-1` passed and was recorded.
- The engineering change of release 1.2 in `eco/`: the RTL, bench and document patches applied to a copy, the script that maps the patched logic onto 45 spares and routes it in metal alone, its own sign-off configuration with a frozen table on the base (`signoff/txg_eco.toml`), its whole sign-off run `eco-1` and the project's checks on its layout (`make eco-checks`).
- The review of release 1.2's plan, findings DR-28 to DR-31 (`doc/design_review.rst`), each fixed.
- Hold repair measured on the routed database by class, stage and miss before repair, the flow's hold slack against sign-off's on every endpoint of both modes, and each stage's hold estimate against the next stage's (`make hold-classes`, `make hold-correlation`, `make hold-stages`), each failing on its bad case.
- The hold recovery of release 1.1 (`runs/release-1.1.rst`): scan chains stitched again in clock-tree order, HB delay cells for hold, padding only under the margin, a hold margin of 6 ps from the measured correlation, input buffers as delay cells, global-route estimates from the extraction rules, a slew repair after each hold repair, and a finish stage that stops on slew or load misses.

Open:
- The release run of release 1.2 signs off the change's configuration; the base's configuration passed whole in `spares-1`, without `--release`, and the release run holds the rebuilt base to that run's checksums.
- The GDS, the final netlist and the SPEF are handed over by checksum and rebuilt by `make handoff`, not committed, because the project keeps no layout data, netlists or extractions in the repository.
- `make bench` builds with the team's simulator, whose cycle counts differ from the Verilator build's; the cause is not traced (`tools/README.rst`).
- The cell count is 2.24 times the specification's estimate; it passes the sign-off's size check.
- Two mutants of the default draw survive. `runs/closure.rst` shows why neither can change an output in a reachable state: the completion writer's table index away from its scan state, and `EXERCISE_MACROS` writes to idle reorder-buffer slots.

Known weaknesses, found by reasoning or in the logs and not yet acted on:
- The block has no capture patterns, so the logic of the engineering change, like the rest of the block's, is tested by the bench alone; scan shift reaches its five flops (DR-30).
- The bench cannot show from the ports that a clear of `INVALIDATE_DONE` met the set in its own cycle, only that the arrival of the clear passed over it, and it does not measure the one-cycle lag of `irq` behind its sources (*TXG testbench*, with the change's patch).
- The spare mix was taken from release 1.1's routed netlist. In the base of release 1.2, AO22x1 has overtaken AO332x1 as the tenth most used logic cell, so the groups hold nine of the base's own ten.
- The detailed router leaves shapes against a blockage out of its violation count, so the change's script would not stop on a wire on a reserved M7 track. The floorplan check on the changed layout covers that case (`tools/README.rst`).
- Throughput at 256 bytes has 13 beats of margin (888 against 875). The splitter's completion-record queue of 32 entries was full on two thirds of the window's cycles in a probe build, and with every packet in two buffers the figure was 878 to 880. That queue is the place to add margin.
- The translation unit's request ready is gated combinationally by the synchronized core reset, so a reset-to-output path reaches the walkers in the same cycle.
- Hold at FF is closer to the limit than in release 1.0, because the flow's hold margin is now 6 ps, set from the measured gap to sign-off (at most 3.9 ps near the limit). A chip that times the block flat may read its hold a few picoseconds differently from sign-off of the block alone; the block keeps the specification's 8 ps uncertainty, but no margin beyond it for that.
- Most of the hold cells left (215 of 230 in the base of release 1.2) pad the inputs `m_axi_rdata` and `iommu_rsp_page`, whose 0 ps minimum budget meets the whole derate of the capture clock. Each bit takes its input buffer as a delay cell and one hold cell more. Clocking the first flops earlier would move the same need to their own fan-out, so it was not done.
- The scan chains follow a walk over the clock tree, and where the walk steps from one subtree to the next a hop can be long; those nets are buffered for slew.
- The flow sets the clock wires' resistance and capacitance for the tree builder. On the placement estimates that setting has no effect, and whether the tree builder uses it was not measured.
- Every setting of the layout flow stands in `flow/flow.mk`, whose contents the floorplan stage depends on, so any edit to it reruns the flow from the floorplan.
- Synthesis is timing-driven and reads the flow constraints, so a change to them that keeps every bound can still change the netlist, as the restated exceptions did.
- The sign-off's constraints audit takes about 70 minutes a mode at this size, longer than its default time-out, so the configuration keeps `patience = 4`.
- The Liberty views read the setup of `m_axis_tready` and `db_valid` 5 to 8 ps worse than the flat layout at SS, even at the tables' own grid points. The error is on the safe side, and its cause inside the view writer was not found.
- The layout flow's timer takes an output's reference register on the capture side with a pessimism credit, where sign-off takes it on the path's own side without one, so the flow sees the output budgets of `clk` about 35 ps tighter than sign-off does. It is on the safe side.
- The resolved mode constraints take each clock's reference register from the layout's own extraction, and sign-off picks a neighbour at each corner. Swapping them moved input slacks by 2 ps or less.

## Releases

| Item | Release 1.0 | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Commit | `c44466e` | `50884bb` | `f5f4bef`; the runs `spares-1` and `eco-1` at `ced5f2e` (base) and `d8358ab` (change) |
| Layout | `signoff-3` | `hold-6` (flow of commit `d42a3dd`) | the engineering change of `eco-1` on the base of `spares-1` |
| Release run | `release-1`: `make signoff SIGNOFF_FLAGS="--release -j 8"` on a clean checkout with an empty build folder, 2 hours 59 minutes, SIGNOFF PASS (30 passed, none failed), the project's 8 steps passed | `release-2`: the same command, 2 hours 44 minutes, SIGNOFF PASS (30 passed, none failed), the project's 8 steps passed | `release-3`: the same command, 3 hours 9 minutes, SIGNOFF PASS (31 passed, none failed), the project's 7 steps passed |
| Sign-off figures | `runs/signoff.csv` of `signoff-3` | `runs/signoff.csv` of `signoff-4` | `runs/signoff.csv` of `spares-1` (`txg`) and `eco-1` (`txg-eco`) |
| Hold-repair cells | 10,299 (805 um2, 0.36 mW) | 456 (32 um2, 0.03 mW) | 230 (14.5 um2, 0.01 mW) |
| Standard cells routed | 133,640 | 123,586 | 125,187, of which 2,299 spare and 16 revision cells |
| Cell area, wire length (sign-off) | 20,134.8 um2, 970.6 mm | 19,313.9 um2, 935.6 mm | 19,577.0 um2, 943.1 mm |
| Power, virus run at TT | 81.99 mW | 81.44 mW | 81.65 mW |
| Setup at SS, hold at FF | +41.6 ps, +10.5 ps | +48.3 ps, +5.1 ps | +69.4 ps, +5.0 ps |
| GDS SHA-256 | `f82e664fbdef95099c1cc087cf5f3eb53c737a43e6858329e93cde32d210e150` | `90dbe5bad355a4a8dd918a39f6706d034bdbb403380f05137f594d7db1bea67b` | `88719416357bcdb4b55cf26454cc40fbfb5632e1380f06b658329030e04063ba` (base `e9aa7d1d42bdcc2daf7b6adf9296e540723b53f11956f6222c12138ac12110c2`) |
| Netlist SHA-256 | `d061e5e047335fb4c94f353b8a8b9df0bee61c2adfba87a9bc3040eb6055cc79` | `2b49766a44503a4eec120506bab00686e88988a626cc53228b82b5da39a40db6` | `d3be3fdffc6754f14f6e0eb82f4143207c72f2d39a798fdc03e2bd70e695e052` (base `c84e0fd63bd3afca29affd6c4617776eb411003a646522b5166655880f9a8690`) |
| SPEF SHA-256 | `af3f52dc27487b75aa66517a5143f7892e427148a301dcd4b999cab535c16341` | `155e10dd4d6d6884582062edad19fce1aa29a0e097b178f22b5e5195aca4a6e5` | `0120a2a8849cdf1170f5d6e44a2349c633e71c0a8a9c5c42f82aa550b8a64d11` (base `38ca6d9b8d08043f8e028c299d0f001d2fd6f6eb31743a7898a851388260cb4f`) |
| Record | `runs/release-1.0.rst` | `runs/release-1.1.rst` | `runs/release-1.2.rst` |

A checkout of `c44466e` carries release 1.0's checksums in its own `handoff/SHA256SUMS`, so its `make signoff` holds a rebuild of release 1.0 to them byte for byte; `release-1` passed that check. Release 1.1's checksums stand in its commit's `handoff/SHA256SUMS`, and `release-2` passed the same check. Release 1.2's stand in `handoff/SHA256SUMS`, and those of its base in `handoff/SHA256SUMS.base`, and `release-3` held the rebuilt base and the change each to their own list byte for byte (`runs/release-1.2.rst`). The hand-off views of releases 1.0 and 1.1 are in their commits' `handoff/`; those of 1.2 are in `handoff/` now.

The four exit criteria on each release's build:

| Exit criterion | Release 1.0 (`release-1`) | Release 1.1 (`release-2`) | Release 1.2 (`release-3`) |
| --- | --- | --- | --- |
| Sign-off passes with timing closed after the last grid or clock change | SIGNOFF PASS; setup +41.6 ps at SS, hold +10.5 ps at FF over all 42 slack items | SIGNOFF PASS; setup +48.3 ps at SS, hold +5.1 ps at FF over all 42 slack items | SIGNOFF PASS; setup +69.4 ps at SS, hold +5.0 ps at FF over all 42 slack items |
| The project's IR script meets both limits on both rails under the virus | VDD 1.40% (clock tree 1.40%), VSS 1.40% (clock tree 1.29%) at 105.8 mW, against 3% and 2% | VDD 1.40% (clock tree 1.40%), VSS 1.39% (clock tree 1.29%) at 105.1 mW | VDD 1.23% (clock tree 1.21%), VSS 1.40% (clock tree 1.30%) at 105.3 mW |
| Measured throughput meets the requirement at every size | 888, 953, 984, 994, 997 beats per 1,000 cycles at 256 to 9,000 bytes, against 875 | 888, 953, 984, 994, 997, the same RTL and bench | 888, 953, 984, 994, 997, the patched RTL and bench |
| Memory BIST and every scan chain pass in simulation on the final netlist | BIST on all 13 macros; 16 chains, 27,410 flops, no mismatch | BIST on all 13 macros; 16 chains in the new order, 27,410 flops, no mismatch | BIST on all 13 macros; 16 chains with the spare flops, 27,652 flops, no mismatch |

## Building

`make` synthesizes the block. `make pnr-place` runs the layout through detailed placement, `make bench` runs the testbench, `make ci` runs what CI runs (the test command of `.ci/run`), `make handoff` builds the hand-off views of the base (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC) into `build/handoff/`, `make handoff-check` holds the change's GDS, netlist and SPEF to the checksums in `handoff/SHA256SUMS`, `make model-compare` times the Liberty views against the flat layout and a finished sign-off run, `make spares` measures the spare cells of the base, `make eco-layout` makes the engineering change on the routed base (`eco/README.rst` lists its other targets), `make eco-checks` runs the project's checks on the changed layout, `make handoff-base-check` holds the base to `handoff/SHA256SUMS.base`, and `make signoff` rebuilds the base and the change to GDS and the hand-off views, signs off the change and then runs the project's own checks. Build results go to `build/`, which may be a link to a cache folder.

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
| `eco/` | The engineering change of release 1.2: its plan, patches, script and make rules |
| `handoff/` | The committed hand-off views, the IR map and the checksums of the views kept out of the repository |
| `runs/` | Table of runs, their records and the layout picture |
