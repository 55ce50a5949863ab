TXG integration notes
=====================

TXG is delivered as one hard block, ``txg``, and the DPU places four instances of it, one for each transmit port. Every instance needs the same clocks, resets, bumps and M7 reservation. The ports and registers are specified in *TXG interface* and the design in *TXG specification*. Release 1.3.1 is one layout in two speed grades, 1.2 GHz and 1.06 GHz. Measured figures on this page come from run ``g1200-5``, the sign-off of release 1.3.1's layout at the 1.2 GHz grade, and from the project's checks on the same build, unless another run is named. Figures of the 1.06 GHz grade come from ``t1060-2``, the sign-off of the same layout at that grade. Releases 1.0 to 1.2 have the same pins, outline and grid, and release 1.3's pins are release 1.2's to the nanometre.

Outline and pins
----------------

The block is a rectangle of 295.272 x 184.68 um (54,531 um2), fixed at RTL freeze (*TXG specification*, section RTL freeze). The M7 reservation and the bump lattice described below both count from its south-west corner, so a mirrored or rotated placement moves them and must be checked against the chip's grids.

Pins lie on M3 and M5 on the long edges and on M4 and M6 on the short ones. The table groups the 1,264 signal pins of the final DEF of ``g1200-5``, whose layers and shapes are release 1.2's. The full list, with directions, is in *TXG interface*.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layers
     - Pins
     - Position along the edge (um from the south-west corner)
   * - AXI4 manager (``m_axi_``)
     - South
     - M3, M5
     - 707
     - x = 3.6 to 203.3
   * - AXI4-Stream (``m_axis_``)
     - North
     - M3, M5
     - 298
     - x = 61.3 to 147.4
   * - IOMMU (``iommu_``)
     - East
     - M4, M6
     - 122
     - y = 51.0 to 70.9
   * - Doorbell (``db_``)
     - East
     - M4, M6
     - 8
     - y = 77.7 to 81.6
   * - APB, with ``apb_clk`` and ``apb_rst_n``
     - West
     - M4, M6
     - 87
     - y = 64.3 to 80.0, except ``apb_penable`` (not read by the block) at 0.7
   * - ``irq``, ``rst_n``, ``clk``
     - West
     - M6, M4, M6
     - 3
     - y = 67.8, 72.9 and 92.4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - West
     - M4
     - 34
     - y = 83.9 to 183.9
   * - TAP (``jtag_``)
     - West
     - M4, M6
     - 5
     - y = 111.5 to 115.4

Every port of the AXI4, AXI4-Stream, doorbell and IOMMU interfaces is registered inside the block. The budget that each interface leaves outside the block is given for each grade under Speed grades below, and counts from the mean clock arrival at the registers given under Clocks. The minimum input delay is 0, because hold is repaired inside the block. The constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, so a longer wire outside needs a buffer near the pin.

Speed grades
------------

The block comes in two speed grades on one layout. Both have the same outline, pins, bumps, grid and M7 reservation, so the chip takes the faster part in the slower one's place and changes nothing at the boundary but its timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 GHz grade
     - 1.06 GHz grade
   * - Core period at SS
     - 833 ps
     - 943 ps
   * - AXI4, AXI4-Stream, ``irq`` and core scan ports, outside budget
     - 333 ps
     - 377 ps
   * - Doorbell
     - 375 ps
     - 424 ps
   * - IOMMU port
     - 458 ps
     - 519 ps
   * - APB, TAP, APB scan chain, and every port in ``shift``
     - as the 1.06 GHz grade
     - 5 ns, 8 ns, 377 ps and 4 ns
   * - Virus power at TT
     - 93.76 mW (``g1200-5``), 78.1 pJ a cycle
     - 83.49 mW (``t1060-2``), 78.7 pJ a cycle
   * - Static drop at 1.25 times virus power, worst instance (clock-tree cells)
     - VDD 1.48% (1.48%), VSS 1.60% (1.50%) at 121.5 mW
     - VDD 1.31% (1.31%), VSS 1.41% (1.33%) at 107.6 mW (``make ir-1060``)
   * - Worst setup at SS, hold at FF, at sign-off
     - +40.7 ps, +8.1 ps (``g1200-5``)
     - +89.7 ps, +8.1 ps (``t1060-2``)
   * - Mode constraints
     - ``txg_1200_func.sdc``, ``txg_1200_shift.sdc``
     - ``txg_1060_func.sdc``, ``txg_1060_shift.sdc``

The abstract and the Liberty views serve both grades, since a timing model holds arcs and no period. The chip times the block with the constraints of the grade that it builds.

To take the faster part, the chip must do three things. First, it must time its own paths to the AXI4, stream, doorbell and IOMMU ports to the grade's budgets, which keep their share of the core period. The IOMMU port loses 61 ps outside, and its partner sits across the die, so the chip may have to move the partner's end nearer or add a register stage (DR-32 in *TXG design review*). Second, it must balance its partners against the clock latency of the new views (Clocks, below), because the latency moved with the new layout. Third, it must fit its own drop in the smaller share that the block leaves (Power, below).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - 833 ps (1.2 GHz grade) or 943 ps (1.06 GHz grade)
     - 10 ns
     - Core clock of the AXI4, AXI4-Stream, doorbell and IOMMU partners
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``
   * - ``jtag_tck``
     - 20 ns or slower
     - 20 ns
     - Asynchronous to both, and may be stopped

Every clock has a setup uncertainty of 28 ps and a hold uncertainty of 8 ps in both modes.

The block presents the following latency from each clock pin to its registers. Each figure is the mean arrival over that clock's registers, midway between the early and the late arrival, as sign-off measured it in ``g1200-5`` with extracted parasitics to place the port budgets. The tree is the same at either grade.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``apb_clk``
     - ``jtag_tck``
   * - SS, 0.63 V, 100 C
     - 309 ps
     - 79 ps
     - 130 ps
   * - TT, 0.70 V, 25 C
     - 235 ps
     - 58 ps
     - 99 ps
   * - FF, 0.77 V, 0 C
     - 193 ps
     - 46 ps
     - 81 ps

Release 1.3 (``g1200-4``) read 304, 232 and 191 ps for ``clk``, 79, 58 and 46 ps for ``apb_clk``, and 99, 71 and 56 ps for ``jtag_tck``. The core clock's latency rose by 2 to 5 ps, and that of ``jtag_tck`` by 25 to 31 ps, since the TAP's tree was built again. Inputs have a minimum budget of 0 ps, so a chip balanced to release 1.3's views must balance again to the new ones.

The port budgets assume that the partners' registers are clocked together with the block's registers, so the clock tree of the chip must balance the partners against the arrival at the ``clk`` pin plus this latency. The Liberty views carry the tree's early and late latency as clock-tree path arcs on each clock pin. Inside the block the skew of ``clk`` over every flip-flop and macro clock pin is 32.3 ps at SS, 30.1 ps at TT and 29.5 ps at FF on the layout of release 1.3.1, against a limit of 80 ps.

``irq`` is a level in the ``clk`` domain and needs a synchronizer if the interrupt controller runs on another clock.

Resets
------

The three resets are active low and asynchronous at the pins. No order between them is needed, and each may later be asserted alone with the effects given in *TXG interface*, section Reset of one domain alone. The minimum widths come from *TXG interface*, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts on
     - Low for at least
   * - ``rst_n``
     - The core, through a synchronizer on ``clk``. The APB side also samples it, for ``APB_STATUS`` and to refuse core-register accesses while the core is in reset.
     - Three ``apb_clk`` cycles (30 ns), with ``clk`` and ``apb_clk`` running
   * - ``apb_rst_n``
     - The APB registers and both halves of the register crossing, through synchronizers
     - Three ``apb_clk`` cycles (30 ns), with ``clk`` and ``apb_clk`` running
   * - ``jtag_trst_n``
     - The TAP and its BIST control directly, and the core's BIST abort through a synchronizer on ``clk``
     - Three ``clk`` cycles, and it must be low at power-up

The core and APB registers reset synchronously, because ASAP7's scan flip-flops have no asynchronous clear, so their clocks must run while their reset is low. Each reset takes effect within three cycles of its clock, and the logic leaves reset three cycles after the pin rises. A port accepts its first transfer in the first cycle after its reset ends. After ``rst_n`` the translation caches run an init of about 70 cycles, shown by ``XLATE_STATUS.READY``, before lookups go on, but the ports do not wait for it.

``rst_n`` must also reset the AXI4, AXI4-Stream, doorbell and IOMMU partners, because both sides abandon the transactions in flight. ``jtag_trst_n`` clears the TAP without a ``jtag_tck`` edge. It must be low at power-up (for example from the chip's power-on reset), so that the TAP and its BIST control start cleared and no BIST run can start by itself.

Test port
---------

In function ``test_mode`` and ``scan_en`` must be held at 0. Both are static while the clocks run. The layout bounds their wires to one core period and checks no hold on them, so the chip should switch them only while the clocks are stopped. With ``test_mode`` at 1 the synchronized resets follow their pins directly, and ``scan_en`` at 1 also holds every macro's enables off.

Scan chains
~~~~~~~~~~~

Scan is full over the flip-flops of the ``clk`` and ``apb_clk`` domains, in 16 chains that each stay within one clock. The TAP and its BIST control are non-scan flip-flops on ``jtag_tck`` and lie outside the chains. Shift runs at 100 MHz on ``clk`` and ``apb_clk`` with ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` and ``apb_rst_n`` held high. In shift every port is timed at 4 ns from its clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
     - ``scan_out`` against ``scan_in``
   * - 3, 7, 11, 14
     - ``clk``
     - 1,854
     - Same polarity
   * - 0 to 2, 4 to 6, 8 to 10, 12, 13
     - ``clk``
     - 1,853
     - Inverted
   * - 15
     - ``apb_clk``
     - 165
     - Inverted

The lengths are those of release 1.3.1, 27,964 flip-flops in all. They include the spare flip-flops (*TXG specification*, section Spare cells and revision cells) and the five registers of engineering change 1, which the release synthesizes with the rest. Every scan flip-flop shifts through its inverting output, so a chain of odd length returns its input inverted. The chains are first stitched by placement and stitched again in the order of the built clock tree, so their order, and with a new netlist their lengths, can change with any new layout. The flow writes each chain and its members in shift order to ``build/pnr/reports/scan_chains.txt``.

On the layout of ``g1200-5`` the scan shift simulation shifted a pattern through all 16 chains of the final netlist at 100 MHz with no mismatch, holding ``jtag_trst_n`` low. No capture patterns exist for the block, and capture has not been simulated.

Memory BIST
~~~~~~~~~~~

Memory BIST runs a March C- over all 13 macros at the core clock. It is started and read through the IEEE 1149.1 TAP, whose 4-bit instructions and data registers are given in *TXG interface*, section Test ports. ``clk`` must run and the core must be idle, because the run takes the macros for about 2,000 core cycles. A run goes as follows:

1. Load ``BIST_CONTROL`` (``0010``) and shift a 1 into its one-bit register to start the run.
2. Load ``BIST_STATUS`` (``0011``) and read its 15 bits until bit 0 (done) is set.
3. Bit 1 is the pass bit, and bits 14:2 hold a fail bit for each macro (cache macros 0 to 3, ring state 4, reorder buffer 5 to 12). A clean run reads ``0x0003``.
4. Load ``BIST_CONTROL`` and shift a 0 to end the run.

Shifting the 0 before done aborts the run, and so do ``jtag_trst_n`` and ``rst_n``. A run aborted by ``rst_n`` is not started again by the 1 still in ``BIST_CONTROL``: a new run needs a 0 and then a 1. After a run ends or is aborted, the macros' contents are undefined and the queue enables and pending bits are cleared. Software must then commit every ring again before it enables its queues, and lookups wait for the caches' init (``XLATE_STATUS.READY``) as after a core reset. On the layout of ``g1200-5`` BIST passed on all 13 macros of the final netlist. BIST runs on the core clock, so it runs at the grade's speed.

Spare cells and changes in metal
--------------------------------

The block carries 121 groups of spare cells, 2,299 cells in all, whose instance names begin with ``spare_``, and the version field of ``ID`` comes from 16 revision cells in ``u_apb.u_revision`` (*TXG specification*, section Spare cells and revision cells). A later fix can therefore be made in metal alone. Such a change keeps every cell and fill cell of the base in its place, the ports, pins and outline, and the grid on V7 to M9, so the block's footprint, pins, bumps and M7 reservation stay as they are, and the chip takes a new GDS, netlist, SPEF, abstract and timing views.

Release 1.2 was the first such change (*TXG engineering change 1*). It added ``XLATE_STATUS.INVALIDATE_DONE`` and its enable in ``IRQ_ENABLE`` bit 1, which raise ``irq`` when a translation invalidation ends, and ``ID`` reads 0x54584702. Release 1.3 carries the same function in its RTL, and *TXG interface* gives the registers in full. Software that never sets ``IRQ_ENABLE`` bit 1 sees the block as release 1.1, apart from ``ID`` and the new status bit. The procedure in ``eco/`` applies to release 1.2's base. A change in metal to release 1.3 would start from release 1.3's routed base in the same way, since its spare and revision cells are in place.

M7 reservation
--------------

The block routes signals on M1 to M7 and leaves every third M7 track free for the NoC spine (*TXG specification*, section Routing layers and the M7 reservation). M7 runs north to south at a 64 nm pitch, with its first track 16 nm from the die's west edge. The reserved tracks are numbered 0, 3, 6 and on from that edge, at x = 0.016 + 0.192n um for n = 0 to 1,537, over the full height of the block. No shape of the block lies on them, power included. The spine must land on exactly these tracks, so the west edge of the block must sit on the M7 track grid of the chip at the same phase.

In the LEF abstract every pair of free M7 tracks between two reserved ones is covered by an obstruction, held back far enough that a wire on a reserved track keeps its spacing, and the reserved tracks stay open. M1 to M6 carry obstructions over the routed shapes, and M8 and M9 are obstructed outside the supply pins. The chip must therefore route no signal over the block except on the reserved M7 tracks.

Power
-----

M8 and M9 carry the block's grid over its whole area. Bumps on a 50 um pitch feed it, with centres at (25 + 50i, 25 + 50j) um from the block's south-west corner, VDD where i + j is even and VSS where it is odd, and pads 20 um across (*TXG specification*, section Power grid and IR drop). The frozen outline takes six columns (x = 25 to 275 um) and four rows (y = 25 to 175 um), which is 12 VDD and 12 VSS bumps. The south-west and north-east corner bumps are VDD and the other two corners are VSS.

The supply pins are the M9 straps, 2 um wide and the full height of the block, with VDD at x = 19.375 + 6.25k um and VSS at x = 22.5 + 6.25k um. Three straps of its rail lie under each pad, and these are the grid's feed points, 36 on each rail, in both the project's IR analysis and sign-off. ``make bumps`` writes them to ``signoff/txg_bumps.toml`` from the floorplan. The bump array of the chip must repeat this lattice and its order of VDD and VSS at the block's origin, and each bump must connect to the straps under its pad.

IR drop between levels
~~~~~~~~~~~~~~~~~~~~~~

The specification's limits are a static drop of 3% per rail at every instance and 2% at every clock-tree cell at 1.25 times virus power, which sign-off holds as 2.4% at 1.0 times that power (*TXG specification*, section Limits). The analysis of the block holds the supply ideal at the feed points, so its figures are the drop of the block grid alone, from the M9 straps to each cell. The drops of the bumps, the package and the distribution on the chip add to them and must fit in what is left.

.. list-table::
   :header-rows: 1

   * - Check (``g1200-5``, 1.2 GHz grade)
     - Limit
     - Block
     - Left for the chip
   * - Every instance, project IR script at 1.25 times virus power (121.5 mW)
     - 3%, 21.0 mV at 0.70 V
     - VDD 1.48% (10.4 mV), VSS 1.60% (11.2 mV)
     - VDD 1.52% (10.6 mV), VSS 1.40% (9.8 mV)
   * - Every clock-tree cell, same run
     - 2%, 14.0 mV
     - VDD 1.48% (10.4 mV), VSS 1.50% (10.5 mV)
     - VDD 0.52% (3.6 mV), VSS 0.50% (3.5 mV)
   * - Largest drop, sign-off at 1.0 times virus power (93.8 mW)
     - 2.4%, 16.8 mV
     - 0.97% (6.8 mV)
     - 1.43% (10.0 mV)

The clock-tree row binds. On VSS it leaves 0.50% of the supply (3.5 mV) at 1.25 times virus power for everything outside the block, against 0.70% (4.9 mV) in release 1.2, because the faster grade draws more current through the same grid. The macros' power in the script is the specification's energy per access at the grade's clock. The block's figures are estimates, because the macros' power is the specification's and their models are typical-only. The analysis is static, and dynamic drop is left to the chip. The chip must repeat the analysis with the block in place, because adjacent blocks interact and a weak connection between a block and the chip's grid is found by drop analysis and not by LVS (*Power Distribution in High-Performance Design*, sections 7.1.4 and 7.1.6).

Hand-off views
--------------

``make handoff`` gathers the views of the release in ``build/handoff/``. The abstract, the timing views, each grade's two modes' constraints and the IR map are committed in ``handoff/``, whose README lists which run and commit made them, and the GDS, netlist and parasitics are listed there by checksum. The views come from the layout that passed sign-off at the 1.2 GHz grade, and serve both grades.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents and caveats
   * - GDS (``txg.gds``)
     - The routed block merged with the kit's standard-cell layouts. The kit has no layout for its ``fakeram7_64x256``, ``fakeram7_128x64`` and ``fakeregfile_128x64`` macros, so the 13 instances are empty cells of those names. The chip must put its memories' layouts in their place, with pins that match the kit's LEF views, to which the block was routed.
   * - LEF abstract (``txg.lef``)
     - Outline, signal pins on M3 to M6, VDD and VSS pins on the M9 straps, and obstructions as described under M7 reservation.
   * - Liberty (``txg.ss.lib``, ``txg.tt.lib``, ``txg.ff.lib``)
     - Timing models at SS, TT and FF, each built from the routed design and its parasitics in a session with that corner alone, under the flow's constraints without the input driving cell. The setup and hold arcs of the inputs hold the block's own on-chip-variation derates, but the clock-to-output arcs are nominal, so the chip must derate the instance's delay arcs (``set_timing_derate -cell_delay -early 0.95 -late 1.05`` on the instance, not ``-cell_check``). With that derate the model's slack lay within 14 ps of sign-off's at 17 sample ports in every corner, and without it the outputs read up to 42 ps optimistic, hold included (``make model-compare`` on the build of ``release-1``, *TXG release 1.0 record*). On the views of release 1.1 the derated model lay within 11.7 ps of ``signoff-4`` and at most 7.5 ps optimistic (*TXG release 1.1 record*), and on those of release 1.2 (``make eco-model-compare``) within 25.8 ps of ``eco-1`` and at most 7.3 ps optimistic (*TXG release 1.2 record*). On the views of release 1.3.1 (``make model-compare`` against ``g1200-5``) the derated model was at most 7.2 ps optimistic at the 96 sample items, on the hold of ``m_axi_araddr[29]`` at SS, and up to 27.2 ps pessimistic, on the setup of ``m_axis_tready`` at SS. A timing model's table serves the early and the late path alike, so the views cannot carry the derate themselves, and the chip keeps applying it on the instance. The models are written from the flow's constraints, so ``scan_en`` and ``test_mode`` are free and have setup arcs, the reset pins appear as plain setup arcs, and no shift-mode model exists. The cell's area is the sum of its cells' areas, not the outline, and the models carry no power. The macros have a typical Liberty view only, which serves every corner with a 10% derate, so every arc through a macro is an estimate.
   * - Netlist (``txg.v``)
     - The final Verilog netlist with scan, without tap and fill cells and without supply connections. It holds the spare cells, the taken ones as logic.
   * - SPEF (``txg.spef``)
     - Parasitics of the final layout. ASAP7 has one set of extraction rules, so one extraction serves every corner.
   * - SDC (``txg_1200_func.sdc``, ``txg_1200_shift.sdc``, ``txg_1060_func.sdc``, ``txg_1060_shift.sdc``)
     - For each grade, the constraints of the two modes that sign-off times, written from the routed design with each port budget's reference register resolved to a clock pin inside the block, so that they read in any static timing tool. The function mode holds ``test_mode`` and ``scan_en`` at 0 and the shift mode at 1. The reference register is the one whose clock arrival lies nearest the mean, found on the layout's own extraction, and sign-off may find a neighbour a few picoseconds away on its own.
   * - IR map (``txg_ir_map_estimate.png``, ``txg_ir_report_estimate.txt``)
     - Static drop on each rail at 1.25 times the 1.2 GHz grade's virus power, with the macros at the specification's energy per access at that grade's clock, marked as an estimate. ``make ir`` (part of ``make signoff``) writes the map, the report with its 50 um tiles and the drop of every instance (``ir_instances_estimate.csv``, not committed) to ``build/checks/ir/``.

The README states whether the delivered build is signed off and against which figures.
