TXG release 1.3 record
======================

Release 1.3 is a second speed grade of ``txg``: the core clock at 833 ps (1.2 GHz) at the same slow corner, on the same outline and pins as release 1.2, so that the faster part can take the slower one's place in the chip. One layout is closed at 833 ps and signed off at both grades. Engineering change 1 of release 1.2 is folded into the RTL, so the layout carries release 1.2's function. Run ``g1200-4`` is the whole sign-off of the layout with a hold margin of 8 ps at the 1.2 GHz grade, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at commit ``7a613d7``: SIGNOFF PASS, 29 checks passed and none failed, and the project's six steps passed. The layout before it, with a margin of 6 ps, was signed off by ``g1200-3`` up to the constraints audit, where a machine shutdown stopped it. The release run ``release-4`` on a clean checkout of commit ``f395a64`` ended in SIGNOFF PASS with ``--release`` (section Release run). ``t1060-1`` signed off the same layout at the 1.06 GHz grade with ``--record``, and the release run ``release-5`` on a clean checkout of commit ``dad9850`` ended in SIGNOFF PASS with ``--release`` at that grade.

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

Synthesis at 833 ps mapped the folded RTL to 112,830 cells, 6.6% of them LVT, with 5 endpoints under zero at placement (worst -26.7 ps before the clock tree). The RTL needed no change. Four layouts followed, each from the whole flow:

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
     - ``g1200-3`` passed every check up to the constraints audit, among them slack (42 of 42, setup +43.3 ps at SS, hold +2.5 ps at FF), and was stopped in the audit when the machine was shut down, so it wrote no record. ``make hold-correlation`` on its timing found the flow up to 5.55 ps optimistic on hold under 30 ps, against a margin of 6 ps.
     - ``HOLD_MARGIN`` = 8 ps by release 1.1's rule (``flow/flow.mk``).
   * - fourth (``7a613d7``)
     - +49.1 ps, +8.4 ps
     - none: ``g1200-4``
     -

``g1200-1`` also passed the slack check (42 of 42, worst setup +28.0 ps at SS and hold +5.2 ps at FF) before it was stopped, so the first layout already met timing. The flow's runs repeat exactly: the main tree and a second checkout gave the same netlist of the third layout byte for byte.

How each class closed
---------------------

``python3 scripts/path_budget.py`` on the timing facts of ``g1200-4`` (``func`` at SS; the reset bounds from ``shift`` at SS). Slack in ps, setup at SS. The column of ``g1200-3``, the layout with a hold margin of 6 ps, is kept for comparison.

.. list-table::
   :header-rows: 1

   * - Class
     - ``eco-1`` at 943 ps
     - Estimate at 833 ps
     - ``g1200-3`` at 833 ps
     - ``g1200-4`` at 833 ps
   * - Walker piece, cursor and remaining
     - +69.4
     - -40.6
     - +43.3
     - +60.7
   * - Scheduler pick
     - +81.9
     - -28.1
     - +43.3
     - +65.0
   * - Walker fetch address
     - +78.7
     - -31.3
     - +47.0
     - +69.6
   * - Walker stage and table counters
     - +102.3
     - -7.7
     - +50.9
     - +87.4
   * - Walker window and entry flags
     - +95.6
     - -14.4
     - +58.5
     - +66.2
   * - Register information address (``u_regs.info_addr``)
     - +108.7
     - -1.3
     - +62.5
     - +99.5
   * - Other registers (worst ``u_split.ids_free``)
     - +113.3
     - +3.3
     - +65.0
     - +65.9 (``u_split.stitch_segment``)
   * - Translation hit pipeline
     - +101.9
     - -8.1
     - +66.1
     - +74.0
   * - Walker segment store
     - +99.3
     - -10.7
     - +67.9
     - +97.7
   * - Macro outputs, translation arrays
     - +123.2
     - +13.2
     - +68.6
     - +94.2
   * - Ring-index and wrap-counter loop
     - +104.6
     - -5.4
     - +70.4
     - +98.1
   * - AXI4 inputs
     - +113.2
     - +47.2
     - +71.8
     - +61.3
   * - Clock-gate enables
     - +97.2
     - -6.9
     - +73.3
     - +75.1
   * - Completion handler address
     - +81.1
     - -28.9
     - +75.7
     - +86.5
   * - Stream counters (``u_regs.beat_count``, ``packet_count``)
     - +73.6
     - -36.4
     - +79.4
     - +101.4
   * - Register read multiplexer
     - +95.6
     - -14.4
     - +91.1
     - +103.2
   * - IOMMU inputs
     - +155.0
     - +106.0
     - +122.2
     - +113.2
   * - Crossing bounds
     - +566.0
     - +456.0
     - +440.0
     - +448.0
   * - Reset bounds in ``shift``
     - +212.2
     - +102.2
     - +138.5
     - +180.1

Every class closed by threshold voltage, sizing and placement, as planned, with no RTL change. The final netlist of ``g1200-4`` has 12.2% LVT cells and 0.05% SLVT (``g1200-3``: 11.4% and 0.04%), against 6.6% LVT after synthesis at the grade and 4.7% after synthesis at 943 ps. The estimate assumed release 1.2's netlist, and synthesis at the grade's period rebuilt the slowest classes most: the walkers' worst paths ended about 80 ps above their estimate.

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
   * - ``HOLD_MARGIN`` = 8 ps (``flow/flow.mk``, from 6)
     - ``make hold-correlation`` on ``g1200-3``: under 30 ps of hold at sign-off, the flow was optimistic by up to 5.55 ps (on ``u_axi.port_data[136]``), and by 5.92 ps in the whole sample of 49,072 endpoints of both modes. A margin of 6 ps covered that with 0.45 ps to spare, against 2.1 ps in release 1.1 (3.9 ps measured), and release 1.1's rule, the largest gap rounded up plus 2 ps, gives 8 ps. On ``g1200-4`` the same check found the flow optimistic by up to 3.94 ps under 30 ps (``u_xlate.answer_page[23]``, an IOMMU input), which the margin of 8 ps covers with 4.06 ps to spare; in the whole sample of 48,884 endpoints of both modes it was 6.59 ps, and over all 115,572 endpoints 7.58 ps, at an endpoint with 146.8 ps of hold slack.

Both grades against release 1.2
-------------------------------

Sign-off figures of ``g1200-4`` and of ``eco-1``, release 1.2's layout, and the project's checks on the same builds. The 1.06 GHz grade's column comes from ``t1060-1``, ``make signoff-1060 SIGNOFF_FLAGS="--record -j 8"`` on the same build at commit ``22401cb`` (SIGNOFF PASS, 29 checks passed, about 1 hour 30 minutes), and ``make ir-1060`` on its power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``eco-1``, 943 ps)
     - Release 1.3 at 1.2 GHz (``g1200-4``, 833 ps)
     - Release 1.3 at 1.06 GHz (``t1060-1``, 943 ps)
   * - Setup, worst at SS, TT, FF (``func``)
     - +69.4, +190.4, +243.3 ps
     - +60.7, +174.1, +215.5 ps
     - +127.3, +223.1, +264.5 ps
   * - Hold, worst at SS, TT, FF
     - +28.6, +15.5, +5.0 ps
     - +28.1, +14.1, +6.1 ps
     - +28.1, +14.1, +6.1 ps
   * - Virus power at TT, energy per core cycle
     - 81.651 mW, 77.0 pJ
     - 92.261 mW, 76.85 pJ (goal 80.85 pJ, 0.2% under release 1.2's)
     - 82.032 mW, 77.36 pJ (0.5% over release 1.2's)
   * - Power at TT: internal, switching, leakage
     - 
     - 74.358, 16.189, 1.714 mW; clock network 21.19 mW, macros 28.89 mW
     - 65.825, 14.493, 1.714 mW; clock network 18.73 mW, macros 25.76 mW
   * - Leakage at TT
     - 1.709 mW
     - 1.714 mW, of which the macros 1.676 mW (97.7%); of the standard cells' 0.039 mW, 58% in LVT cells
     - the same cells
   * - Standard cells after synthesis, routed; hold cells
     - 112,211, 125,187; 230
     - 112,817, 127,067; 463 (30.4 um2, 0.025 mW)
     - the same layout
   * - Cell area, wire length
     - 19,577.0 um2, 943.1 mm
     - 19,692.4 um2, 955.3 mm
     - the same layout
   * - Skew of ``clk`` at SS, TT, FF
     - 31.7, 27.9, 28.4 ps
     - 39.2, 29.9, 25.6 ps
     - the same tree
   * - SLVT cells
     - 0.01%
     - 0.05% (LVT 12.2%)
     - the same cells
   * - IR at 1.25 times virus power, project script
     - VDD 1.23% (clock tree 1.21%), VSS 1.40% (1.30%) at 105.3 mW
     - VDD 1.40% (1.40%), VSS 1.57% (1.46%) at 119.4 mW
     - VDD 1.24% (1.24%), VSS 1.39% (1.30%) at 105.8 mW
   * - IR at 1.0 times, sign-off's check
     - 
     - 0.97% (6.8 mV), limit 2.4%
     - 0.86% (6.1 mV)
   * - Spares
     - 2,299 cells, 1.42%, 24.04 um
     - 2,299 cells, 1.38%, 24.04 um, all ten of the routed netlist's ten most used logic cells
     - the same layout
   * - Scan, BIST, four-state
     - 16 chains, 27,652 flops; 13 macros; pass
     - 16 chains, 27,657 flops; 13 macros; pass
     - the same netlist
   * - Liberty views against sign-off (``make model-compare``, 96 items)
     - within 25.8 ps, at most 7.3 ps optimistic
     - within 10.7 ps, at most 10.7 ps optimistic (hold of ``m_axi_araddr[29]`` at SS, 207 ps of slack)
     - the same views

Release 1.2's count after synthesis is that of its base, ``spares-1``. The hold cells of release 1.3 are 406 from the clock-tree stage, 16 from global route and 41 from the repair after routing; 283 pad AXI4 and IOMMU inputs and 132 macro inputs (``make hold-classes``). The margin of 8 ps took 101 more than the 6 ps of ``g1200-3`` (362).

Worst paths
~~~~~~~~~~~

From the timing facts of ``g1200-4``:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func`` SS
     - +60.7 ps, ``g_walker[2].u_walker.piece[12]`` from ``cursor[2]``
     - +28.1 ps, ``u_axi.port_data[3]`` from ``m_axi_rdata[3]``
   * - ``func`` TT
     - +174.1 ps, the enable of ``u_xlate.u_response_gate`` from ``iommu_rsp_valid``
     - +14.1 ps, ``u_apb.request[25]`` from ``apb_pwdata[25]``
   * - ``func`` FF
     - +215.5 ps, the same enable
     - +6.1 ps, ``u_xlate.answer_valid`` from ``iommu_rsp_valid``
   * - ``shift`` SS, TT, FF
     - +180.1, +377.8, +484.6 ps, from ``rst_n`` through the reset bypass (``u_regs.info_addr[29]``, ``u_xlate.g_slot[3].stored[36]``, ``u_stitch.slots_left[0]``)
     - as ``func``

At 943 ps (``t1060-1``) the worst setup at SS is +127.3 ps, on ``u_axi.m_axi_arid[2]`` from ``m_axi_arready``, an AXI4 input at its 377 ps budget, and at TT and FF it is the same enable as at 833 ps. Hold is the same at both grades, since no hold check depends on the period.

The worst hold at FF is an IOMMU input with its 0 ps minimum budget. The flow read 8.86 ps there, 2.71 ps more than sign-off, so its margin of 8 ps bound on this endpoint and left sign-off 6.1 ps.

Sign-off excerpts
-----------------

The check lines of ``g1200-4``'s sign-off command (``build/signoff-steps/signoff-run.log``, its notes left out), and the project's steps of ``make signoff``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  size         2 of 2 items passed, 47 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 77 s
    PASS  bench        17 of 17 items passed, 106 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 254 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  crossings    8 of 8 items passed, 566 s
    PASS  lvs          7 of 7 items passed, 602 s
    PASS  rtl          6 of 6 items passed, 888 s
    PASS  grid         7 of 7 items passed, 1632 s
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  power        5 of 5 items passed, 1995 s
    PASS  drc          3 of 3 items passed, 2022 s
    PASS  mutants      2 of 2 items passed, 2051 s
    PASS  macros       15 of 15 items passed, 2223 s
    PASS  electrical   13 of 13 items passed, 2356 s
    PASS  parasitics   3 of 3 items passed, 2358 s
    PASS  slack        42 of 42 items passed, 2363 s
    PASS  corners      11 of 11 items passed, 2363 s
    PASS  ir           2 of 2 items passed, 2381 s
    PASS  exceptions   3 of 3 items passed, 4996 s
    PASS  clocks       22 of 22 items passed, 4996 s
    PASS  constrained  19 of 19 items passed, 4996 s
    PASS  sdc          24 of 24 items passed, 4998 s
    PASS  routing      6 of 6 items passed, 5402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_stream_beats_per_kcycle=888 bench_cycles=12264 synth_cells=1.1282e+05 die_area_um2=54531 core_area_um2=52009 cell_area_um2=19692 wire_length_um=9.5527e+05 power_mw=92.261 period_ns=0.833 setup_slack_ns=0.060676 hold_slack_ns=0.006143 timed_endpoints=1.157e+05 exceptions=32 excepted_endpoints=7012 max_delays_ns=0.833 energy_per_cycle_pj=76.854
    SIGNOFF PASS txg_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

    handoff-check            pass      2 s
    signoff-run              pass   5426 s
    check-floorplan-placed   pass     27 s
    check-floorplan-routed   pass     52 s
    spares                   pass      9 s
    grade-checks             pass    305 s
    6 passed, 0 failed

The layout was built in the working tree at commit ``7a613d7``, and ``make handoff-check`` found its GDS, netlist and SPEF equal to ``handoff/SHA256SUMS`` before the sign-off. The layout and views took 4 minutes, the sign-off command 1 hour 30 minutes on 8 threads, and the project's steps 7 minutes more.

Release run
-----------

``release-4`` ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of commit ``f395a64`` with an empty build folder, alone on the machine, and took 1 hour 52 minutes: 5 minutes to rebuild the layout and its views, 1 hour 40 minutes for the sign-off command and 7 minutes for the project's checks. ``make handoff-check`` found the rebuilt GDS, netlist and SPEF equal to ``handoff/SHA256SUMS``, so the layout is that of ``g1200-4``, and the rebuilt check found the abstract, the three Liberty views and both grades' mode constraints equal to ``handoff/`` (8 of 8). The sign-off command ended in SIGNOFF PASS with ``--release``: 30 checks passed, none failed and none was open, and the record check found all 18 figures within its bounds of the ``txg_1200`` rows that ``g1200-4`` wrote. The project's IR check on the rebuild gave the same report as on ``g1200-4``'s build. The check lines of the sign-off command (notes left out), and the project's steps::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 5 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 82 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 116 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 661 s
    PASS  placement    4 of 4 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 965 s
    PASS  gatesim      24 of 24 items passed, 2139 s
    PASS  crossings    8 of 8 items passed, 2216 s
    PASS  drc          3 of 3 items passed, 2296 s
    PASS  mutants      2 of 2 items passed, 2331 s
    PASS  power        5 of 5 items passed, 2372 s
    PASS  grid         7 of 7 items passed, 2460 s
    PASS  electrical   13 of 13 items passed, 2816 s
    PASS  parasitics   3 of 3 items passed, 2819 s
    PASS  slack        42 of 42 items passed, 2829 s
    PASS  corners      11 of 11 items passed, 2829 s
    PASS  ir           2 of 2 items passed, 3019 s
    PASS  exceptions   3 of 3 items passed, 5547 s
    PASS  constrained  19 of 19 items passed, 5547 s
    PASS  clocks       22 of 22 items passed, 5548 s
    PASS  sdc          24 of 24 items passed, 5549 s
    PASS  macros       15 of 15 items passed, 5549 s
    PASS  routing      6 of 6 items passed, 5994 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txg_1200: 30 passed; not applicable: frozen, antenna, levels, faults

    handoff-check            pass    290 s
    signoff-run              pass   6017 s
    check-floorplan-placed   pass     25 s
    check-floorplan-routed   pass     51 s
    spares                   pass     10 s
    grade-checks             pass    312 s
    6 passed, 0 failed

``release-5`` ran ``make signoff-1060 SIGNOFF_FLAGS="--release -j 8"`` and then ``make handoff-check`` on a clean clone of commit ``dad9850``, which holds the same layout and the record of ``t1060-1``, with an empty build folder. The layout was rebuilt first, and ``make handoff-check`` found its GDS, netlist and SPEF equal to ``handoff/SHA256SUMS`` byte for byte. The sign-off command ended in SIGNOFF PASS with ``--release`` at the 1.06 GHz grade, 30 checks passed and none failed, and the record check compared every figure with the ``txg`` rows of ``t1060-1`` (17 of 17). It shared the machine with other work and took 3 hours 22 minutes, most of it in the constraints audit and the IR check waiting behind it::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 8 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  size         2 of 2 items passed, 131 s
    PASS  structure    7 of 7 items passed, 177 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 1255 s
    PASS  crossings    8 of 8 items passed, 1612 s
    PASS  rtl          6 of 6 items passed, 1628 s
    PASS  placement    4 of 4 items passed, 1660 s
    PASS  grid         7 of 7 items passed, 2203 s
    PASS  gatesim      24 of 24 items passed, 2811 s
    PASS  drc          3 of 3 items passed, 3882 s
    PASS  mutants      2 of 2 items passed, 3892 s
    PASS  macros       15 of 15 items passed, 4100 s
    PASS  electrical   13 of 13 items passed, 4253 s
    PASS  parasitics   3 of 3 items passed, 4264 s
    PASS  slack        42 of 42 items passed, 4275 s
    PASS  corners      11 of 11 items passed, 4275 s
    PASS  power        5 of 5 items passed, 4960 s
    PASS  ir           2 of 2 items passed, 10973 s
    PASS  exceptions   3 of 3 items passed, 11204 s
    PASS  constrained  19 of 19 items passed, 11205 s
    PASS  clocks       22 of 22 items passed, 11205 s
    PASS  sdc          24 of 24 items passed, 11207 s
    PASS  routing      6 of 6 items passed, 12132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txg: 30 passed; not applicable: frozen, antenna, levels, faults

With ``release-4``, release 1.3 is signed off with ``--release`` at both grades.

Layout picture
--------------

.. image:: txg_routed.png
   :alt: Routed layout of release 1.3

The routed layout of ``g1200-4``'s build, drawn by ``make pnr-picture-routed``, with the macros where release 1.2 has them.

.. image:: txg_spares.png
   :alt: Spare and revision cells of release 1.3

Its placement, drawn by ``make picture-spares``: standard cells in grey, macros in blue, the 121 spare groups in yellow and the 16 revision cells in cyan on the west edge. No spare is taken.

What was not done
-----------------

- The macros' views are typical only, so every path through a macro and the macros' power stay estimates, as in every release.
