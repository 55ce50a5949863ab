TXG release 1.3 record
======================

Release 1.3 is a second speed grade of ``txg``: the core clock at 833 ps (1.2 GHz) at the same slow corner, on the same outline and pins as release 1.2, so that the faster part can take the slower one's place in the chip. One layout is closed at 833 ps and signed off at both grades. Engineering change 1 of release 1.2 is folded into the RTL, so the layout carries release 1.2's function. Run ``g1200-3`` is the whole sign-off of that layout at the 1.2 GHz grade, with the files of commit ``d2d3b95``, run with ``--record``, and stopped in the constraints audit when the machine was shut down, so it wrote no record. The sign-off of the same layout at the 1.06 GHz grade and the release run are still to be run (section What was not done).

Change 1 in the RTL
-------------------

The RTL, document and ``design.json`` parts of change 1's patches were applied to the tree, and ``tb/`` is release 1.2's locked bench, which is the bench with the change's bench patch applied. ``make eco-src`` on a checkout of ``f5f4bef``, release 1.2's commit, wrote the patched copy, and ``diff -r`` found its ``rtl/`` equal to the folded ``rtl/`` byte for byte, and its ``tb/`` and ``design.json`` equal to the tree's. ``make bench`` passed all 12 runs on the folded RTL, with 888 beats per 1,000 cycles at 256 bytes. ``ID`` reads 0x54584702, from the revision cells, whose parameter the RTL now sets to 0x02.

The plan and its review
-----------------------

*TXG specification*, section Speed grades, gives the grade's period and port budgets and the path budget. ``scripts/path_budget.py`` took every endpoint of release 1.2's sign-off (``eco-1``, ``func`` at SS) into a path class and subtracted its class's loss at 833 ps: 110 ps inside the core clock, 66, 61 and 49 ps on the AXI4 and stream, doorbell and IOMMU ports. That left 193 endpoints under zero in 18 classes, the worst the walkers' piece and cursor logic at -40.6 ps, and no port class under zero. The plan closes every class with threshold voltage, sizing and placement, because release 1.2 was 95% RVT cells.

One reviewer who had no part in the plan found eight faults, DR-32 to DR-39 in *TXG design review*. Two changed the constraints and checks before the layout: the APB chain's scan ports keep 377 ps (DR-38), and the project's IR check takes the macros' power at the grade's period (DR-34). The grade's sign-off configuration got a goal on the energy per cycle (DR-37). Two probes answered the others:

- ``make probe-macro-derate`` timed the first routed layout at the grade with the macros' late derate raised. At 1.25 no macro path was the worst (+19.4 ps in the flow's timing, not on a macro). At 1.45, two endpoints missed: ``u_mbist.bist_fail[3]`` by 15.8 ps and ``u_xlate.u_stage1.result_page[5]`` by 1.0 ps (DR-33).
- ``make probe-latency`` ran the throughput run on a copy of the bench with 226 cycles of memory latency, the same memory in nanoseconds at 833 ps. It gave 888, 953, 984, 994 and 997 beats per 1,000 cycles, the same as at 200 cycles (DR-36).

Layouts at the grade
--------------------

Synthesis at 833 ps mapped the folded RTL to 112,830 cells, 6.6% of them LVT, with 5 endpoints under zero at placement (worst -26.7 ps before the clock tree). The RTL needed no change. Three layouts followed, each from the whole flow:

.. list-table::
   :header-rows: 1

   * - Layout (commit)
     - Flow's setup at SS, hold at FF
     - What stopped it
     - Fix
   * - first (``7a1c41d``)
     - +19.4 ps, +5.7 ps
     - ``g1200-1``: the electrical check failed ``port_buffers`` on ``jtag_trst_n``, which met three loads with no buffer between. The setup repair after the tree had taken the pin's buffer out.
     - The nets from the input pins to their own buffers are do-not-touch once the ports are buffered (``flow/repair.tcl``).
   * - second (``87cd89e``)
     - +33.5 ps, +6.1 ps
     - The abstract check against release 1.2's abstract found the outline equal but 900 of 1,266 pins different, because the pin placer follows the netlist. ``g1200-2`` was stopped after 11 checks had passed.
     - The floorplan takes every signal pin's layer and shape from release 1.2's abstract (``PIN_REFERENCE`` in ``flow/flow.mk``, ``flow/pins.tcl``).
   * - third (``d2d3b95``)
     - +35.8 ps, +6.2 ps
     - none: ``g1200-3``
     -

``g1200-1`` also passed the slack check (42 of 42, worst setup +28.0 ps at SS and hold +5.2 ps at FF) before it was stopped, so the first layout already met timing. The flow's runs repeat exactly: the main tree and a second checkout gave the same netlist of the third layout byte for byte.

How each class closed
---------------------

``python3 scripts/path_budget.py`` on the timing facts of ``g1200-3``. Slack in ps, setup at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - Class
     - ``eco-1`` at 943 ps
     - Estimate at 833 ps
     - ``g1200-3`` at 833 ps
   * - Walker piece, cursor and remaining
     - +69.4
     - -40.6
     - +43.3
   * - Scheduler pick
     - +81.9
     - -28.1
     - +43.3
   * - Walker fetch address
     - +78.7
     - -31.3
     - +47.0
   * - Walker stage and table counters
     - +102.3
     - -7.7
     - +50.9
   * - Walker window and entry flags
     - +95.6
     - -14.4
     - +58.5
   * - Register information address (``u_regs.info_addr``)
     - +108.7
     - -1.3
     - +62.5
   * - Other registers (worst ``u_split.ids_free``)
     - +113.3
     - +3.3
     - +65.0
   * - Translation hit pipeline
     - +101.9
     - -8.1
     - +66.1
   * - Walker segment store
     - +99.3
     - -10.7
     - +67.9
   * - Macro outputs, translation arrays
     - +123.2
     - +13.2
     - +68.6
   * - Ring-index and wrap-counter loop
     - +104.6
     - -5.4
     - +70.4
   * - AXI4 inputs
     - +113.2
     - +47.2
     - +71.8
   * - Clock-gate enables
     - +97.2
     - -6.9
     - +73.3
   * - Completion handler address
     - +81.1
     - -28.9
     - +75.7
   * - Stream counters (``u_regs.beat_count``, ``packet_count``)
     - +73.6
     - -36.4
     - +79.4
   * - Register read multiplexer
     - +95.6
     - -14.4
     - +91.1
   * - IOMMU inputs
     - +155.0
     - +106.0
     - +122.2
   * - Crossing bounds
     - +566.0
     - +456.0
     - +440.0
   * - Reset bounds in ``shift``
     - +212.2
     - +102.2
     - +138.5

Every class closed by threshold voltage, sizing and placement, as planned, with no RTL change. The final netlist has 11.4% LVT cells and 0.04% SLVT, against 6.6% LVT after synthesis at the grade and 4.7% after synthesis at 943 ps. The estimate assumed release 1.2's netlist, and synthesis at the grade's period rebuilt the slowest classes most: the walkers' worst paths ended about 80 ps above their estimate.

Flow changes
------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
   * - ``TXG_GRADE`` = 1200 (Makefile), ``constraints/txg_grade.tcl``
     - Synthesis and the layout close at 833 ps, and every mode file reads the grade's period and budgets from one source.
   * - Input pin nets do-not-touch after buffering (``flow/repair.tcl``)
     - The setup repair after the tree took out the buffer of ``jtag_trst_n`` (``g1200-1``).
   * - ``PIN_REFERENCE`` (``flow/flow.mk``)
     - The grade keeps release 1.2's pins, which the pin placer moved on the new netlist.
   * - ``HOLD_MARGIN`` = 6 ps, unchanged
     - ``make hold-correlation`` on ``g1200-3``: under 30 ps of hold at sign-off, the flow is optimistic by up to 5.55 ps (on ``u_axi.port_data[136]``), and by 5.92 ps in the whole sample of 49,072 endpoints of both modes. The margin still covers that, but with 0.45 ps to spare against 2.1 ps in release 1.1 (3.9 ps measured). Release 1.1's rule gives 8 ps, which is the next layout's change (What was not done).

Both grades against release 1.2
-------------------------------

Sign-off figures of ``g1200-3`` and of ``eco-1``, release 1.2's layout, and the project's checks on the same builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``eco-1``, 943 ps)
     - Release 1.3 at 1.2 GHz (``g1200-3``, 833 ps)
     - Release 1.3 at 1.06 GHz
   * - Setup, worst at SS, TT, FF (``func``)
     - +69.4, +190.4, +243.3 ps
     - +43.3, +172.3, +213.8 ps
     - not run
   * - Hold, worst at SS, TT, FF
     - +28.6, +15.5, +5.0 ps
     - +16.1, +10.4, +2.5 ps
     - not run
   * - Virus power at TT, energy per core cycle
     - 81.651 mW, 77.0 pJ
     - 92.182 mW, 76.8 pJ (goal 80.85 pJ)
     - not run
   * - Leakage at TT
     - 1.709 mW
     - 1.713 mW, of which the macros 1.676 mW (97.8%); of the standard cells' 0.037 mW, 57% in LVT cells
     - the same cells
   * - Standard cells (routed netlist), hold cells
     - 125,187, 230
     - 126,907, 362
     - the same layout
   * - Cell area, wire length
     - 19,577.0 um2, 943.1 mm
     - not read: the run stopped before its report
     - the same layout
   * - Skew of ``clk`` at SS, TT, FF
     - 31.7, 27.9, 28.4 ps
     - 39.2, 30.0, 26.0 ps
     - the same tree
   * - SLVT cells
     - 0.01%
     - 0.04%
     - the same cells
   * - IR at 1.25 times virus power, project script
     - VDD 1.23% (clock tree 1.21%), VSS 1.40% (1.30%) at 105.3 mW
     - VDD 1.40% (1.40%), VSS 1.57% (1.46%) at 119.3 mW
     - lower power
   * - Spares
     - 2,299 cells, 1.42%, 24.04 um
     - 2,299 cells, 1.38%, 24.04 um, 9 of the routed netlist's ten most used logic cells
     - the same layout
   * - Scan, BIST, four-state
     - 16 chains, 27,652 flops; 13 macros; pass
     - 16 chains, 27,657 flops; 13 macros; pass
     - the same netlist

Worst paths
~~~~~~~~~~~

From the timing facts of ``g1200-3``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +43.3 ps, ``g_walker[2].u_walker.remaining[30]`` from ``remaining[0]``
     - +16.1 ps, ``u_axi.m_axi_arvalid`` from ``m_axi_arready``
   * - ``func`` TT
     - +172.3 ps, the enable of ``u_xlate.u_response_gate`` from ``iommu_rsp_valid``
     - +10.4 ps, ``u_axi.m_axi_arvalid`` from ``m_axi_arready``
   * - ``func`` FF
     - +213.8 ps, the same enable
     - +2.5 ps, ``u_xlate.iommu_req_valid`` from ``iommu_req_ready``
   * - ``shift`` SS, TT, FF
     - +138.5, +350.7, +465.0 ps, ``u_regs.info_addr[51]`` from ``rst_n`` through the reset bypass
     - as ``func``

The worst hold at FF is an input with its 0 ps minimum budget, where the flow read about 20 ps more pessimistically than sign-off, so the flow's margin did not bind there.

Sign-off excerpts
-----------------

None: ``g1200-3`` was stopped in the constraints audit when the machine was shut down, before it wrote its report. The figures above come from the timing, power and IR facts that it had written by then.

Layout picture
--------------

.. image:: txg_routed.png
   :alt: Routed layout of release 1.3

The routed layout of ``g1200-3``'s build, drawn by ``make pnr-picture-routed``, with the macros where release 1.2 has them.

.. image:: txg_spares.png
   :alt: Spare and revision cells of release 1.3

Its placement, drawn by ``make picture-spares``: standard cells in grey, macros in blue, the 121 spare groups in yellow and the 16 revision cells in cyan on the west edge. No spare is taken.

What was not done
-----------------

- The next layout with the hold margin of 8 ps, and its whole sign-off at the 1.2 GHz grade.
- The 1.06 GHz grade's sign-off of the same layout (``make signoff-1060``).
- The release run on a clean checkout, and the 1.06 GHz grade's run with ``--release``.
