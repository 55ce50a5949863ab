TXG release 1.1 record
======================

Release 1.1 takes back the area and power that hold repair spent in release 1.0. The RTL, the constraints, the bench and the outline are those of release 1.0; only the layout flow changed. The closing layout is ``hold-6``, built by the flow of commit ``d42a3dd``, and run ``signoff-4`` recorded its sign-off figures. Release 1.1 is commit ``50884bb``. Run ``release-2`` built it with ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout with an empty build folder, and the sign-off command ended in SIGNOFF PASS with 30 checks passed and none failed or open. Its layout is byte for byte that of ``hold-6``.

Hold repair in release 1.0
--------------------------

We measured every hold cell of the routed database of ``release-1`` by the class of the path that it pads, by the stage that added it, and by how far that path missed before the stage's repair. ``make hold-classes`` does this. It times the worst hold path through each cell on the final database, and times the same endpoint again on the database that the stage's repair started from: the clock-tree database without that stage's cells on placement estimates, the same database on a fresh global route, and the detailed route with its extraction. Power is each cell's own share of sign-off's virus run at TT. The command was::

    make hold-classes HOLD_PNR_DIR=<release-1>/build/pnr HOLD_POWER=<release-1>/build/signoff/txg/power/instances.tsv

.. list-table:: Hold cells of release 1.0 by class (run ``release-1``; slack before repair at FF against 0 ps)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Clock tree
     - Global route
     - Route repair
     - Below 0
     - 0 to 5 ps
     - 5 to 10 ps
     - 10 ps and more
     - Power (mW)
   * - Scan shift, one leaf
     - 1
     - 0.07
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0.000
   * - Scan shift, between leaves
     - 7,687
     - 601.26
     - 3,105
     - 2,585
     - 1,997
     - 374
     - 718
     - 2,405
     - 4,190
     - 0.131
   * - Macro inputs
     - 364
     - 30.36
     - 268
     - 69
     - 27
     - 47
     - 67
     - 52
     - 198
     - 0.032
   * - Inputs, ``m_axi_``
     - 1,303
     - 99.66
     - 1,011
     - 292
     - 0
     - 995
     - 60
     - 69
     - 179
     - 0.183
   * - Inputs, ``iommu_``
     - 237
     - 18.97
     - 207
     - 30
     - 0
     - 206
     - 1
     - 2
     - 28
     - 0.000
   * - Inputs, others (``apb_``, ``db_``, ``jtag_``, ``m_axis_``, ``scan_in``)
     - 30
     - 2.36
     - 3
     - 23
     - 4
     - 6
     - 3
     - 13
     - 8
     - 0.001
   * - Register to register
     - 677
     - 52.33
     - 125
     - 419
     - 133
     - 37
     - 67
     - 122
     - 451
     - 0.012
   * - Total
     - 10,299
     - 805.02
     - 4,719
     - 3,418
     - 2,162
     - 1,665
     - 916
     - 2,663
     - 5,055
     - 0.359

No hold cell padded an output, a reset or a crossing. ``make hold-classes-bad`` on the same build failed, as it must, on a power table without one hold cell and on a build without its clock-tree DEF, each with its own message. The cells were 8,442 BUFx2 and 1,857 BUFx4, and 4,719, 3,418 and 2,162 of them came from the three stages. One more cell that the clock-tree stage added was later removed, so its log counts 4,720. Of the 81.99 mW that sign-off read for the virus run, the hold cells drew 0.36 mW (0.44%), because in the function mode only the functional half of each shift hop switches. Their real cost was 805 um2 of cells, 7.7% of the standard cells by count, and the routing and leakage that go with them.

The bins say how much of this repair was needed. 1,665 cells padded paths that missed 0 ps, but 5,055 padded endpoints that already had 10 ps or more, the flow's margin, before their stage's repair.

The flow against sign-off
-------------------------

``make hold-correlation`` compares the flow's FF hold slack, timed as the flow's stages time it, with sign-off's own per-endpoint slack in both modes. It takes every endpoint within 30 ps of the limit at sign-off and 60 others of each pin kind, about 23,900 a mode. On the layout of release 1.0:

.. list-table:: Flow minus sign-off hold slack at FF, release 1.0 layout (ps)
   :header-rows: 1

   * - Mode and endpoints
     - Count
     - Mean
     - Std
     - Most optimistic
   * - func, scan inputs within 30 ps
     - 22,299
     - +0.52
     - 0.42
     - +3.91
   * - func, data inputs within 30 ps
     - 1,120
     - +0.45
     - 0.94
     - +3.00
   * - func, macro inputs within 30 ps
     - 134
     - +1.01
     - 2.09
     - +3.70
   * - func, all sampled
     - 23,853
     - +0.47
     - 0.99
     - +6.56 (a clock-gate enable with 166 ps)
   * - shift, all sampled
     - 23,851
     - +0.47
     - 1.05
     - +6.56

Near the limit the flow reads at most 3.9 ps more hold slack than sign-off, in both modes. The difference grows with the path's delay, to 4.9 ps on paths with 60 to 80 ps of slack. Sign-off times the scan inputs alike in both modes (the two differ by 1.6 ps at most), and the flow's one constraint file, with ``scan_en`` free, finds the same worst startpoint at every sampled scan input.

Causes and fixes
----------------

**Scan order.** The chains were stitched by location after global placement, before the tree existed, so 7,687 cells, three quarters of the repair, sat on shift hops between clock-tree leaves. A hop gives a flop's clock-to-output, about 28 ps at FF, against the scan input's hold time of about 8 ps, the 8 ps uncertainty and the 10 ps margin, which leaves about 2 ps for skew and for the derate on the part of the tree that the two flops do not share. The clock-tree stage now stitches each domain's scan flops again once the tree is built (``flow/scan_order.tcl``). It walks the domain's tree from the root, takes the children of each node latest first, and orders the flops of a leaf from nearest to nearest, so that most hops stay on one leaf and those between leaves launch from the later of two neighbouring leaves. The walk is cut into the same chains as before: 16 chains, the same lengths (15 of 1,816 or 1,817 on ``clk``, one of 165 on ``apb_clk``), each on its own clock and its own scan ports, and no chain ends on a register fed from another domain or a port. The chain report is written again, and the netlist checks take the new order from it. Where the walk steps from one subtree to the next, a hop can be long, and the repair of slew that follows the new order put 144 buffers on 115 nets. In ``hold-1`` three of the clock-tree stage's hold chains ended on a scan input, against 3,056 before.

**Padding beyond the margin.** By default the router's hold repair also keeps slack in hand at endpoints that meet the margin, which is why route repair in release 1.0 added 2,162 cells for 15 endpoints under it. The repair now pads only endpoints under the margin (an option of the router, set in ``tools/tools.mk``). Route repair then added 3 cells in ``hold-1``.

**Delay cells.** The platform bars cells with ``xp`` in their name, among them the HB delay cells. At FF a BUFx2 gives 15 ps in 0.073 um2, while HB4xp67 gives 41 ps in 0.102 um2. Hold repair may now use HB1xp67 to HB4xp67 (RVT); they are barred again for every other repair. With them alone, in ``hold-1``, the worst setup path fell to +20.3 ps in the flow, because the global-route stage had put two HB1 cells on the ``m_axis_tready`` cone for a neighbouring endpoint, ``u_stitch.skid_valid``, which had 65 ps of hold slack in the routed design. With the hold margin at 6 ps (``hold-2``), an HB2 on ``u_complete.base_guest[63]`` took setup to +8.4 ps. Hold repair now keeps the setup margin of 10 ps (``hold-3``, +33.9 ps).

**Hold margin.** ``HOLD_MARGIN`` was 10 ps. The correlation above puts the flow at most 3.9 ps over sign-off near the limit and 4.9 ps on longer paths, so the margin is now 6 ps, and that figure stands beside the setting in ``flow/flow.mk``. The ECO's hold margin follows it. The specification's 8 ps hold uncertainty and 5% derates, the port budgets and every check are unchanged.

**Inputs.** Inputs have a minimum budget of 0 ps from the mean clock arrival, and a port's path to its first flop meets no shared clock, so the whole derate of the capture clock counts against it. ``m_axi_rdata`` into ``u_axi.port_data`` missed by 36 ps at the clock-tree stage, and ``iommu_rsp_page`` into ``u_xlate.answer_page`` by 31 ps, every bit alike. Release 1.0 padded them with strings of BUFx2. The port's own input buffer is now the first part of the delay: after setup repair, the clock-tree stage makes each input buffer whose output misses the hold margin the smallest delay cell that covers the miss, where the port's setup slack is at least the setup margin plus 80 ps. In ``hold-4`` 298 input buffers became delay cells and the clock-tree stage's hold cells fell from 654 to 393. Clocking the first flops from an earlier leaf would move the same need onto the short paths of their own fan-out, so it was not tried.

**Estimates.** The global-route stage added 3,418 cells in release 1.0 and still 451 in ``hold-4``, on endpoints that the clock-tree stage had left above the margin. ``make hold-stages`` times one database under two estimates and splits each endpoint's change into its clock and data parts. On the clock-tree database of ``hold-3``, the global-route estimate moved the mean ``clk`` arrival from 183.5 to 217.2 ps early and from 212.0 to 250.5 ps late, and near the limit the data inputs lost 12.9 ps, 13.1 ps of it on the clock side. The extracted routes of the same netlist agreed with the placement estimate within 1 ps of mean clock arrival. The global route's own pricing of the long clock trunks was the outlier: one trunk stage read 43.2 ps on placement estimates, 66.2 ps on global routes, 42.3 ps on the same routes priced by the extraction rules and 42.8 ps extracted. The global-route stage now loads the extraction rules before its estimate (a router command, in ``tools/estimate_rules.tcl``). On the same database its worst hold at FF is then +3.3 ps with 2 endpoints under the margin, in place of -9.4 ps with 281. The clock-tree stage's own estimate needed no change, and the platform's clock wire value that the flow sets there turned out to have no effect on its estimates.

Trial runs
----------

Each trial ran the clock-tree stage and everything after it from the placement of ``release-1``. Figures are the flow's own, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree
     - Global route
     - Route repair
     - Hold cells
     - Setup (ps)
     - Hold (ps)
   * - ``release-1``
     - release 1.0
     - 4,719
     - 3,418
     - 2,162
     - 10,299
     - +39.8
     - +11.5
   * - ``hold-1``
     - scan order, delay cells, padding under the margin only
     - 735
     - 293
     - 3
     - 1,031
     - +20.3
     - +10.4
   * - ``hold-2``
     - hold margin 6 ps
     - 654
     - 229
     - 0
     - 883
     - +8.4
     - +6.6
   * - ``hold-3``
     - hold repair keeps the setup margin
     - 654
     - 230
     - 3
     - 887
     - +33.9
     - +6.8
   * - ``hold-4``
     - input buffers as delay cells
     - 393
     - 451
     - 1
     - 845
     - +37.1
     - +6.7
   * - ``hold-5``
     - global-route estimates from the extraction rules
     - 393
     - 6
     - 7
     - 406
     - +37.9
     - +6.1
   * - ``hold-6``
     - slew repaired after each hold repair
     - 438
     - 14
     - 4
     - 456
     - +35.9
     - +6.3

A partial sign-off of ``hold-3``, stopped once ``hold-4`` had replaced it, read hold at FF as +6.2 ps where the flow read +6.8 ps.

``hold-5`` failed sign-off. A run of the placement, routing, power, IR, slack, electrical and clock checks passed all 42 slack items, with setup +48.5 ps at SS and hold +5.9 ps at FF, but failed electrical::

    FAIL  electrical   11 of 13 items passed, 1896 s
            fail slew/func/SS: 12 pins over; worst u_axi.port_data[193]$_DFF_P_/D 0.3624 ns (at most 0.32), rebuffer9320/Y 0.3607 ns (at most 0.32)

The clock-tree stage's hold repair had resized six BUFx3 on the branches of ``m_axi_rdata`` into HB1xp67, whose weak drive could not carry those nets. The flow had reported the 16 pins in ``final_electrical.txt`` and gone on. Each hold repair is now followed by a repair of slew and load, and the ends that this pushes back under the margin get buffers alone (``hold-6``). The finish stage now fails, and takes its results away, when the routed design breaks a slew or load limit. Run on the route-repair database of ``hold-5``, it failed as it should.

``hold-6`` is the layout of release 1.1.

Hold cells of release 1.1
-------------------------

``make hold-classes`` on ``hold-6``, with the power of ``signoff-4``:

.. list-table:: Hold cells by class, release 1.0 and 1.1
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 below 0 / 0 to 5 / 5 to 10 / 10 and more
   * - Scan shift
     - 7,688
     - 0
     - 0
     -
   * - Macro inputs
     - 364
     - 74
     - 5.96
     - 20 / 43 / 11 / 0
   * - Inputs, ``m_axi_``
     - 1,303
     - 297
     - 20.61
     - 204 / 81 / 12 / 0
   * - Inputs, ``iommu_``
     - 237
     - 58
     - 3.40
     - 22 / 32 / 4 / 0
   * - Inputs, others
     - 30
     - 3
     - 0.21
     - 2 / 1 / 0 / 0
   * - Register to register
     - 677
     - 24
     - 1.40
     - 0 / 4 / 20 / 0
   * - Total
     - 10,299
     - 456
     - 31.58
     - 248 / 161 / 47 / 0

The clock-tree stage added 438 of them, global route 14 and route repair 4. They are 63 BUFx2, 21 BUFx4 and 372 HB delay cells, and they draw 0.033 mW of the virus run's power. No cell pads an endpoint that already had 10 ps, and no scan shift hop needs one. Besides these, 298 input buffers are now delay cells, which adds no cell.

``make hold-stages`` on ``hold-6`` shows the stages in step. Near the limit, the global-route estimate (with the extraction rules) reads the clock-tree database 0.5 ps better on average than the placement estimate did (sd 3.8 ps, clock part +0.9 ps), and the extracted detailed route reads the global-route database 1.5 ps worse (sd 2.2 ps). On the clock-tree database, the worst hold at FF read +6.5 ps on placement estimates and -6.3 ps on global routes, where 12 endpoints fell under the margin and the global-route stage added 14 cells. The global-route database read +7.2 ps and its detailed route +4.8 ps, with 6 endpoints under the margin, for which route repair added 4 cells.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1``)
     - Release 1.1 (``signoff-4``, ``hold-6``)
   * - Hold-repair cells
     - 10,299
     - 456
   * - Standard cells routed
     - 133,640
     - 123,586
   * - Cell area (sign-off)
     - 20,134.8 um2
     - 19,313.9 um2
   * - Wire length (sign-off)
     - 970.6 mm
     - 935.6 mm
   * - Sign-off power, virus run at TT
     - 81.99 mW (leakage 1.71 mW)
     - 81.44 mW (leakage 1.71 mW)
   * - Setup, func, SS / TT / FF
     - +41.6 / +199.6 / +255.1 ps
     - +48.3 / +168.7 / +222.2 ps
   * - Setup, shift, SS / TT / FF
     - +208.1 / +438.1 / +544.0 ps
     - +203.2 / +425.8 / +542.7 ps
   * - Hold, both modes, SS / TT / FF
     - +33.9 / +17.5 / +10.5 ps
     - +28.6 / +13.6 / +5.1 ps
   * - Slew, capacitance, fanout
     - pass
     - pass (13 of 13)
   * - Clock skew, SS / TT / FF
     - 32.9 / 24.3 / 25.5 ps
     - 35.0 / 32.9 / 32.1 ps
   * - SLVT cells
     - 0.01%
     - 0.02%
   * - IR at 1.25 times virus power, VDD / VSS (clock tree)
     - 1.40% (1.40%) / 1.40% (1.29%) at 105.8 mW
     - 1.40% (1.40%) / 1.39% (1.29%) at 105.1 mW
   * - BIST and scan shift on the final netlist
     - 13 macros, 16 chains, 27,410 flops
     - 13 macros, 16 chains, 27,410 flops
   * - Floorplan items, abstract check, four-state
     - 32 of 32, pass, pass
     - 32 of 32, pass, pass

The worst setup path at SS is now ``u_split.completion_read_pointer[0]`` to ``u_split.completion[30]`` at +48.3 ps, where it was ``m_axis_tready`` to the stream's last flag at +41.6 ps. Setup at TT and FF fell by up to 33 ps. The worst path at both is now ``iommu_rsp_valid`` into the enable of the translation unit's response clock gate, whose input buffer became an HB3 delay cell, with +168.7 ps at TT. In the shift mode the worst setup at SS is still the bound on ``rst_n``, now +203.2 ps at ``u_xlate.slot_state[1][0]`` against +208.1 ps at another endpoint in 1.0; that change was not traced. The worst hold at FF is ``u_axi.beat_data[105]`` into a reorder-buffer macro's write data at +5.1 ps, in both modes. Hold fell at every corner by 4 to 5 ps because the flow's margin is 4 ps lower; the flow read +6.3 ps there, 1.2 ps more than sign-off, inside the measured gap. On ``hold-6`` the correlation found the flow at most 3.3 ps optimistic within 30 ps of the limit.

Skew rose by up to 8.6 ps at TT, still under half of the 80 ps limit. The power fell by 0.55 mW, 0.7%, most of it in switching power (14.56 to 14.24 mW): the hold cells drew only 0.36 mW in release 1.0, because the scan half of each padded hop is idle in the function mode. Leakage did not move, since the HB delay cells leak about as much as the buffers that they replace.

Sign-off record
---------------

``signoff-4`` ran the checks whose figures ``runs/signoff.csv`` records, on the build of ``d42a3dd``, with ``--record``. The bench and the size figures come from the RTL and synthesis, which did not change, so those checks were left for the release run. The sign-off command printed::

    PASS  placement    4 of 4 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 3247 s
    PASS  slack        42 of 42 items passed, 3251 s
    PASS  power        5 of 5 items passed, 3723 s
    PASS  routing      6 of 6 items passed, 4396 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=54531 core_area_um2=52009 cell_area_um2=19314 wire_length_um=9.3564e+05 power_mw=81.439 period_ns=0.943 setup_slack_ns=0.048306 hold_slack_ns=0.005125

The project's checks on the same build gave clock skew of 35.0, 32.9 and 32.1 ps at SS, TT and FF, 0.02% SLVT cells, 32 of 32 floorplan items, the abstract check on all its items, BIST on all 13 macros, all 16 chains shifting with no mismatch, and four-state on the RTL and the netlist. ``make model-compare`` against the timing of ``signoff-4`` found the Liberty views, with the instance derate, within 11.7 ps of sign-off at every row (``m_axis_tready`` setup at SS, on the safe side), and at most 7.5 ps optimistic (``m_axi_araddr[29]`` hold at SS).

The hand-off views in ``handoff/`` come from this build, and ``handoff/SHA256SUMS`` lists its GDS, netlist and SPEF.

The routed layout of ``hold-6``:

.. image:: txg_routed.png

Release run
-----------

``release-2`` took 2 hours 44 minutes: 11 minutes for the layout and the views, 2 hours 21 minutes for the sign-off command and 12 minutes for the project's checks. The rebuilt check found the abstract, the three Liberty views and the two modes' constraints equal to ``handoff/`` (6 of 6), and ``make handoff-check`` found the GDS, netlist and SPEF equal to ``handoff/SHA256SUMS``, so the layout is that of ``hold-6`` and ``signoff-4``. The last lines of the sign-off command, and the project's steps::

    PASS  ir           2 of 2 items passed, 7452 s
    PASS  routing      6 of 6 items passed, 8409 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txg: 30 passed; not applicable: frozen, antenna, levels, faults

    handoff                  pass    642 s
    signoff-run              pass   8444 s
    handoff-check            pass      4 s
    check-floorplan-placed   pass     58 s
    check-skew               pass    422 s
    check-slvt               pass      3 s
    checks                   pass    202 s
    check-abstract           pass     45 s
    8 passed, 0 failed

The record check found every figure within 2% of ``runs/signoff.csv``. Equivalence with the frozen RTL, the crossings, DRC, LVS, gate simulation of both netlists (24 of 24) and the mutant check (29 of 30 and 19 of 20, the same two survivors as in release 1.0) passed as before. Sign-off's own static drop at 1.0 times the virus power (81.44 mW) is 0.85% on VDD and 0.82% on VSS, against 0.86% and 0.83% in release 1.0. The project's checks gave the figures of ``hold-6`` above: skew of 35.0, 32.9 and 32.1 ps, 0.02% SLVT cells, 32 of 32 floorplan items, the IR script's 1.40% and 1.39%, scan shift on all 16 chains, BIST on all 13 macros, four-state on the RTL and the netlist, and the abstract check on all its items.

What was not done
-----------------

``signoff-4`` was a ``--record`` run of the placement, routing, power, slack and electrical checks, not a whole sign-off, so that the release run could follow in the same working day. The figures that it did not measure (bench, size, timed endpoints and exceptions) kept the values of ``signoff-3``, and ``release-2``'s record check found them unchanged. The hold correlation was measured at FF only; SS and TT keep over 13 ps of hold at sign-off. The trial runs started from the placement of ``release-1`` and changed only the stages from the clock tree on; a new placement with the chains in tree order was not tried.

