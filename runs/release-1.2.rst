TXG release 1.2 record
======================

Release 1.2 puts spare cells and revision cells into the base and then adds an interrupt for the end of a translation invalidation in metal alone. The base is the frozen RTL with one new wrapper, ``txg_revision``, which gives the version field of ``ID`` from tie cells, and the flow of release 1.1 with a stage that places spare groups after global placement. The change is *TXG engineering change 1*: patches to a copy of the RTL, bench and documents, and a script that maps the patched logic onto the base's spares on its routed database. Run ``spares-1`` recorded the base's sign-off figures, with the files of commit ``ced5f2e``, and run ``eco-1`` those of the change, with the files of commit ``d8358ab``. Both ran with ``--record`` on one build in the working tree, and the base's RTL, flow and settings are the same in both commits and in every later one. Run ``release-3``, the release run, repeated the whole of it with ``--release`` from a clean checkout of commit ``f5f4bef``, and ended in SIGNOFF PASS.

The base
--------

Spare and revision cells
~~~~~~~~~~~~~~~~~~~~~~~~

``make spares`` on the routed base, with the power of ``spares-1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Base
   * - Groups
     - 70 on the grid, one more in each dense tile, 18 in the units
     - 121 (70 grid, 33 dense, 18 in units)
   * - Spare cells
     - 19 a group
     - 2,299, 2.304 um2 a group
   * - Area
     - 1 to 3% of the standard-cell area
     - 278.74 um2, 1.42% of 19,576.96 um2
   * - Largest distance from a row point to a spare flop
     - 30 um
     - 24.04 um (Manhattan 33.21 um)
   * - Leakage in the virus run
     -
     - 0.25 uW, 0.014% of the block's 1.709 mW
   * - Power in the virus run
     -
     - 0.313 mW, 0.38% of the block's 81.65 mW, nearly all the clock pins of the 242 flops
   * - Revision cells
     - 8 pairs, side by side
     - 8 pairs, one cell of each driving, all 16 fixed

The report also found every spare cell where the stage's table places it, fixed, with its inputs on its own group's ties and its outputs open, every spare flop clocked from ``clk``, its scan enable from ``scan_en`` and all 242 on a chain. The mix was taken from the routed netlist of release 1.1. In the routed base, AO22x1 (1,141 cells) has overtaken AO332x1 as the tenth most used logic cell, so the groups hold 9 of the base's own ten, which the report accepts. ``make spares-bad`` failed on each of its planted faults.

The spare cells cost 2,299 cells, 278.7 um2 and 0.31 mW of the virus run, and the revision cells 16 cells and no measurable power. The structure check of sign-off needed no entry for either: the open outputs and tied inputs of the spares are not among its findings, and its only note is the five unread inputs that the configuration already lists.

Hold cells
~~~~~~~~~~

``make hold-classes`` on the base, with the power of ``spares-1``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Base of release 1.2
   * - Macro inputs
     - 74
     - 1
   * - Inputs, ``m_axi_``
     - 297
     - 161
   * - Inputs, ``iommu_``
     - 58
     - 54
   * - Inputs, others
     - 3
     - 11
   * - Register to register
     - 24
     - 3
   * - Total
     - 456 (31.58 um2)
     - 230 (14.50 um2)

The clock-tree stage added 37 of them, global route 190 and route repair 3, against 438, 14 and 4 in release 1.1, and 321 input buffers became delay cells, against 298. The spare groups, placed right after global placement, move the legalised placement of their neighbours and with it the clock tree, so each stage sees a different set of short paths. The cause of the shift from the clock-tree stage to global route was not traced further. No hold cell pads a scan shift hop.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``spares-1`` ran the whole sign-off of the base configuration with ``--record`` and ended in SIGNOFF PASS, 28 checks passed, none failed, with frozen, antenna, rebuilt, levels, faults and record having nothing to judge (the record check writes with ``--record`` and does not compare). The base's configuration no longer lists ``[[rebuilt]]`` views, because ``handoff/`` now holds the change's, and the base is held to ``handoff/SHA256SUMS.base`` instead. The project's checks ran on the same build. Release 1.1's figures are those of ``signoff-4`` and ``release-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Base of release 1.2 (``spares-1``)
   * - Standard cells after synthesis
     - 112,203
     - 112,211
   * - Standard cells placed, routed
     - 121,804, 123,586
     - 123,814, 125,187
   * - Cell area, wire length (sign-off)
     - 19,313.9 um2, 935.6 mm
     - 19,577.0 um2, 942.0 mm
   * - Hold-repair cells
     - 456
     - 230
   * - Sign-off power, virus run at TT
     - 81.44 mW (leakage 1.71 mW)
     - 81.65 mW (leakage 1.71 mW)
   * - Setup, func, SS / TT / FF
     - +48.3 / +168.7 / +222.2 ps
     - +69.4 / +189.6 / +242.8 ps
   * - Setup, shift, SS / TT / FF
     - +203.2 / +425.8 / +542.7 ps
     - +212.2 / +426.1 / +542.4 ps
   * - Hold, both modes, SS / TT / FF
     - +28.6 / +13.6 / +5.1 ps
     - +28.6 / +14.7 / +4.6 ps
   * - Slew, capacitance, fanout
     - pass (13 of 13)
     - pass (13 of 13), worst slew 216 ps at SS against 320 ps
   * - Clock skew (project check), SS / TT / FF
     - 35.0 / 32.9 / 32.1 ps
     - 31.8 / 28.0 / 28.4 ps
   * - SLVT cells
     - 0.02%
     - 0.01% (9 cells)
   * - IR at 1.25 times virus power, VDD / VSS (clock tree)
     - 1.40% (1.40%) / 1.39% (1.29%) at 105.1 mW
     - 1.23% (1.21%) / 1.40% (1.30%) at 105.3 mW
   * - Sign-off static drop at 1.0 times virus power, VDD / VSS
     - 0.85% / 0.82%
     - 0.69% / 0.84%
   * - Throughput at 256, 512, 1,500, 4,096 and 9,000 bytes
     - 888, 953, 984, 994, 997
     - 888, 953, 984, 994, 997
   * - BIST and scan shift on the final netlist
     - 13 macros, 16 chains, 27,410 flops
     - 13 macros, 16 chains, 27,652 flops
   * - Floorplan items, abstract check, four-state
     - 32 of 32, pass, pass
     - 32 of 32, pass (5 of 5), pass
   * - Equivalence, mutants
     - pass, 29 of 30 and 19 of 20
     - pass, 29 of 30 and 19 of 20
   * - Outline
     - 295.27 x 184.68 um die
     - the same

Synthesis gave eight more cells: the 16 tie cells of the revision field, less the logic that the folded constant had taken. The spare and revision cells add 2,315 cells, but the routed count grew by 1,601, because the layout needed 226 fewer hold cells and 488 fewer other cells, which we did not break down. The cell area grew by 263.1 um2, less than the spares' 278.7 um2, and the wire by 6.3 mm (0.7%), for the tie nets and the clock and scan wiring of the spare flops. The power grew by 0.21 mW (0.26%), against the spares' own 0.31 mW, almost all of it the clock of their 242 flops. Every chain of ``clk`` is 16 flops longer.

Setup at SS improved by 21.1 ps. The worst path is now ``g_walker[0].u_walker.cursor[2]`` to ``g_walker[0].u_walker.piece[6]`` at +69.4 ps, where it was ``u_split.completion_read_pointer[0]`` to ``u_split.completion[30]``. The spare groups, fixed right after global placement, change the legalised placement around them; which move helped the splitter's path was not traced. At TT and FF the worst setup path is still ``iommu_rsp_valid`` into the enable of the translation unit's response clock gate. Hold at FF fell by 0.6 ps on the same kind of endpoint, ``m_axi_rdata[150]`` into ``u_axi.port_data[150]``, a padded input, and rose by 1.1 ps at TT. Skew fell by 3 to 5 ps at each corner, and the VDD drop by 0.17 points, with the same grid and bumps. Neither was traced to a cause beyond the new placement.

The change
----------

Mapping and routing
~~~~~~~~~~~~~~~~~~~

``make eco-layout`` runs the script on the base's routed database in about a minute. It took 45 spares from 11 groups, most of them beside the register block: the 33 gates, the five flops and seven buffers, six on new nets over 50 um and one that carries the core reset to the new logic (DR-29). The new nets come to 1,158 um by half perimeter. The five new registers are ``spare_104_01`` (the last value of ``INVALIDATE_BUSY``), ``spare_071_01`` (``INVALIDATE_DONE``), ``spare_055_01`` (its enable) and ``spare_054_01`` and ``spare_054_00`` (the two read fields). All five were already on scan chains, so no used spare flop is left outside scan. The script moved the pins, destroyed the wires of the 94 nets whose pins changed and routed them again, with no router violation, and checked that no cell had been added, removed, moved or resized::

    core reset: 117 nets, net7070 taken
    spare choice 0: 4 passes, 6 long nets: a rdr b fall e1 nw6
    spare choice 1: 2 passes, 0 long nets:
    new wire 1158.1 um by half perimeter
    spares taken: 45
    nets routed again: 94
    router violations: 0
    worst slack max 60.5
    worst slack min 6.5
    slowest transition on a changed net: 176.6 ps at spare_055_12/A3

The worst setup path through a new net, in the flow's own timing at SS, has +231 ps and the worst hold path at FF +55.9 ps, from ``INVALIDATE_DONE`` back to its own D pin. Version bits 0 and 1 each moved from one cell of their pair to the other, so ``ID`` reads 0x54584702. Run twice in two folders from the same base, the script gave the same GDS, netlist and SPEF.

Sign-off of the change
~~~~~~~~~~~~~~~~~~~~~~

``eco-1`` ran the whole sign-off of the change's configuration with ``--record`` and ended in SIGNOFF PASS: 30 checks passed, none failed, and antenna, levels, faults and record had nothing to judge. The bench ran on the patched RTL and gate simulation on the patched synthesis and the changed netlist, equivalence proved the changed netlist equal to the synthesized patched RTL, and the rebuilt check found the committed views equal to the change's. The last lines::

    PASS  frozen       9 of 9 items passed, 908 s
    PASS  slack        42 of 42 items passed, 3068 s
    PASS  ir           2 of 2 items passed, 3680 s
    PASS  gatesim      24 of 24 items passed, 4097 s
    PASS  drc          3 of 3 items passed, 5802 s
    PASS  mutants      2 of 2 items passed, 6020 s
    PASS  routing      6 of 6 items passed, 8399 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txg-eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the changed DEF with the base's and found no change in the base layers (every cell and fill cell in its place), ports, pins, pin order, outline, or the wires and vias of V7, M8, V8 and M9. Its figures, held by the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ``eco-1``
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - recorded
     - 108

The script routed 94 nets again. The other 14 that sign-off counts are neighbours whose wires the detailed router moved to make room, as it may.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``spares-1``)
     - Change (``eco-1``)
   * - Setup, func, SS / TT / FF
     - +69.4 / +189.6 / +242.8 ps
     - +69.4 / +190.4 / +243.3 ps
   * - Setup, shift, SS / TT / FF
     - +212.2 / +426.1 / +542.4 ps
     - +212.2 / +426.0 / +542.3 ps
   * - Hold, both modes, SS / TT / FF
     - +28.6 / +14.7 / +4.6 ps
     - +28.6 / +15.5 / +5.0 ps
   * - Slew, capacitance, fanout
     - pass (13 of 13)
     - pass (13 of 13), the same worst pins
   * - Power, virus run at TT (leakage)
     - 81.648 mW (1.709 mW)
     - 81.651 mW (1.709 mW)
   * - Wire length
     - 942.0 mm
     - 943.1 mm
   * - Sign-off static drop, VDD / VSS
     - 0.69% / 0.84%
     - 0.69% / 0.84%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, on the patched RTL

The worst paths are those of the base at every corner, and none runs through the change's logic, whose worst setup path has +231 ps at SS and worst hold path +55.9 ps at FF in the flow's timing. The change added 1.1 mm of wire and 3 uW of power. Hold at TT and FF rose by under 1 ps on the same input endpoint, which was not traced.

Project checks on the changed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` and ``make eco-spares`` on the same build, with the power of ``eco-1``:

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``spares-1``)
     - Change (``eco-1``)
   * - Clock skew, SS / TT / FF
     - 31.8 / 28.0 / 28.4 ps
     - 31.7 / 27.9 / 28.4 ps
   * - SLVT cells
     - 0.01%
     - 0.01%
   * - IR at 1.25 times virus power, VDD / VSS (clock tree)
     - 1.23% (1.21%) / 1.40% (1.30%) at 105.3 mW
     - 1.23% (1.21%) / 1.40% (1.30%) at 105.3 mW
   * - Floorplan items, with no M7 shape on a reserved track
     - 32 of 32
     - 32 of 32 (63,132 M7 shapes)
   * - Scan shift on the final netlist
     - 16 chains, 27,652 flops
     - 16 chains, 27,652 flops
   * - BIST on the final netlist
     - 13 macros
     - 13 macros
   * - Four-state, RTL and netlist
     - pass
     - pass, on the patched RTL and the changed netlist
   * - Abstract check
     - 5 of 5
     - 5 of 5
   * - Spare report
     - pass
     - pass, the base's spares with the change's power
   * - Timing views against sign-off, 17 ports, every corner
     - not run
     - within 25.8 ps, at most 7.3 ps optimistic

The IR map and report in ``handoff/`` are those of the changed layout. ``make eco-model-compare`` timed the hand-off Liberty views, with the instance derate, against the flat layout and ``eco-1``. The largest difference is ``m_axis_tready`` setup at SS, 25.8 ps on the safe side, where the flat run of the layout's own timer reads 26 ps under sign-off and the view follows it within 0.5 ps, so the difference lies between the two timers and not in the view. Release 1.1's largest was 11.7 ps at the same row, and why the two timers now differ more there was not traced. The most optimistic row is ``m_axi_araddr[29]`` hold at SS, 7.3 ps, against 7.5 ps in release 1.1.

Layout pictures
---------------

.. image:: txg_routed.png
   :alt: Routed layout of release 1.2

The routed layout of release 1.2, the change on the base, drawn by ``make eco-picture`` with the lower metal layers shown, as in the README.

.. image:: txg_spares.png
   :alt: Spare and revision cells of release 1.2

The same layout's placement, drawn by ``make eco-picture-spares`` (``scripts/spare_picture.py``) from the changed layout's DEF and the change's map of taken spares, north up: standard cells in grey, macros in blue, the 121 spare groups (2,299 cells) in yellow, the 45 spares that the change took in red, each marked by a square, and the 16 revision cells in cyan on the west edge. Fill, tap and decap cells are left out, and every spare cell is drawn at least three pixels tall so that its group shows at this size. The groups at a regular pitch are the grid; those off it are the extra groups of the densest tiles and of the units. Most of the taken spares lie just north of the reorder buffer's macros, two west of them and two east. The picture drawn from the DEF of ``release-3`` is byte for byte the committed one.

Release run
-----------

``release-3`` ran ``make signoff SIGNOFF_FLAGS="--release -j 8"`` on a clean clone of commit ``f5f4bef`` with an empty build folder, alone on the machine, and took 3 hours 9 minutes: 11 minutes to rebuild the base and make the change with their views, 2 hours 44 minutes for the sign-off command on the change's configuration and 14 minutes for the project's checks. ``make handoff-base-check`` found the rebuilt base's GDS, netlist and SPEF equal to ``handoff/SHA256SUMS.base``, and ``make handoff-check`` found the change's equal to ``handoff/SHA256SUMS``, so the layout is that of ``spares-1`` and ``eco-1``. The rebuilt check found the abstract, the three Liberty views and the two modes' constraints equal to ``handoff/`` (6 of 6). The last lines of the sign-off command, and the project's steps::

    PASS  routing      6 of 6 items passed, 9748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 108, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txg-eco: 31 passed; not applicable: antenna, levels, faults

    handoff-base-check       pass    509 s
    eco-handoff              pass    159 s
    signoff-run              pass   9827 s
    handoff-check            pass      5 s
    check-floorplan-placed   pass     74 s
    eco-spares               pass     25 s
    eco-checks               pass    750 s
    7 passed, 0 failed

The record check, which ``eco-1`` wrote and so could not judge, compared 17 figures with the ``txg-eco`` rows of ``runs/signoff.csv`` and found each equal. Every figure of the sign-off report equals that of ``eco-1`` except the simulator's run time: setup +69.4 ps at SS and hold +5.0 ps at FF over all 42 slack items, 81.651 mW, 19,577 um2 of cells, 943.1 mm of wire, 108 nets rerouted and no cell added, removed, moved or resized, and sign-off's own drop of 0.69% on VDD and 0.84% on VSS. The frozen table (9 of 9), equivalence of the changed netlist with the patched RTL, the crossings, DRC, LVS, gate simulation (24 of 24) and the mutant check (the same two survivors as in release 1.1) passed. The project's checks gave the figures of ``eco-1``: skew of 31.7, 27.9 and 28.4 ps, 0.01% SLVT cells, 32 of 32 floorplan items on the placed base and on the changed layout, the IR script's 1.23% on VDD and 1.40% on VSS at 105.3 mW, scan shift on all 16 chains (27,652 flops), BIST on all 13 macros, four-state on the patched RTL and the changed netlist, the abstract check 5 of 5, and the spare report on the base with the change's power.

Before ``release-3``, the first steps of the release run were tried on a clean clone of commit ``6184478`` with an empty build folder: ``make handoff-base-check eco-handoff handoff-check`` rebuilt the base and the change to both checksum lists and the six committed views byte for byte. The base had also rebuilt to the same checksums on two machines.

Review
------

One reviewer with no part in the plan worked its cases through it, and *TXG design review* gives the four findings as DR-28 to DR-31. The script stopped on the base at the join of ``response[2:1]`` (DR-28), and the reset net that it took was driven by a repair inverter that the new pins slowed to 265 ps at SS (DR-29). Both are fixed in the script, and the layout above is the fixed one. The specification no longer says that the change's logic is scan-tested (DR-30), and the plan's gate count is that of the map (DR-31).

What was not done
-----------------

The release run signed off the change's configuration, which is the release. The base's configuration was signed off whole by ``spares-1`` without ``--release``, and not again in the release run, whose first step holds the rebuilt base to that run's checksums.

``spares-1`` and ``eco-1`` ran side by side on one machine. A first whole run of the change was stopped when the review found DR-29, and a second, on the fixed layout, was stopped by the machine's memory limit after equivalence had passed, so ``eco-1`` is the third, started with fewer cores.

The block has no capture patterns, so the change's logic, like the rest of the block's, is tested by the bench alone (DR-30). The bench's own limits on the new interrupt are in *TXG testbench* with the change's patch applied: the clear sweep cannot prove from the ports that a round met the set in its own cycle, and the one-cycle lag of ``irq`` behind its sources is not measured.
