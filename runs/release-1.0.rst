TXG release 1.0 record
======================

Release 1.0 of TXG is commit ``c44466e``. Run ``release-1`` built it with ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout, with an empty build folder, and the sign-off command ended in SIGNOFF PASS: 30 checks passed, none failed and none was open, while frozen, antenna, levels and faults had nothing to judge. The run took 2 hours 59 minutes: 8 minutes for the layout and the views, 2 hours 39 minutes for the sign-off command and 12 minutes for the project's checks. This record gives the exit criteria on that one build, the hand-off views, the comparison of the timing views with sign-off, and what changed since ``signoff-3``.

Changes since signoff-3
-----------------------

No RTL, constraint, layout script or layout setting changed after ``signoff-3`` (commit ``91a5178``). The commits in between add the hand-off folder and its make targets, stream the GDS without timestamps, write each mode's constraints with their reference registers resolved, and move every core-side and TAP input of the bench to a fixed delay after its clock edge. The layout of ``release-1`` is byte for byte that of ``signoff-3``: the DEF, the final netlist, the SPEF, the LEF and the three Liberty views have the same SHA-256 in both builds, and synthesis again gave 112,216 cells.

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Criterion
     - Result in ``release-1``
     - Source
   * - Sign-off passes, with timing closed after the last grid or clock change
     - SIGNOFF PASS. Slack passes all 42 items of func and shift at SS, TT and FF: setup +41.6 ps at SS (``m_axis_tready`` to the stream's last flag), hold +10.5 ps at FF. The grid and clock tree are those of ``signoff-3``, unchanged since.
     - sign-off, slack and corners
   * - The project's IR script meets both limits on both rails under the virus
     - VDD 1.400% (clock tree 1.400%), VSS 1.399% (clock tree 1.285%) at 1.25 times virus power (105.8 mW), against 3% and 2%
     - ``make ir``
   * - Measured throughput meets the requirement at every size
     - 888, 953, 984, 994 and 997 beats per 1,000 cycles at 256, 512, 1,500, 4,096 and 9,000 bytes, against 875
     - sign-off's bench, ``+test=throughput``
   * - Memory BIST and every scan chain pass in simulation on the final netlist
     - BIST passes on all 13 macros. All 16 chains (27,410 flops) shift a pattern with no mismatch.
     - ``make netlist-bist``, ``make scan-shift``

Sign-off
--------

The last lines of the sign-off command's output, and the project's steps as ``make signoff`` printed them::

    PASS  ir           2 of 2 items passed, 9299 s
    PASS  routing      6 of 6 items passed, 9516 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS txg: 30 passed; not applicable: frozen, antenna, levels, faults

    handoff                  pass    484 s
    signoff-run              pass   9546 s
    handoff-check            pass      4 s
    check-floorplan-placed   pass     68 s
    check-skew               pass    410 s
    check-slvt               pass      3 s
    checks                   pass    183 s
    check-abstract           pass     49 s
    8 passed, 0 failed

The record check found every figure within 2% of ``runs/signoff.csv``, written by ``signoff-3``. Sign-off's power is 81.99 mW on the virus run at TT, and its own static drop at that power is 0.86% on VDD and 0.83% on VSS. The mutant check caught 29 of 30 and 19 of 20, with the two survivors that ``runs/closure.rst`` explains, and gate simulation passed every run on both netlists from all four starts. The project's checks gave clock skew of 32.9, 24.3 and 25.5 ps at SS, TT and FF, 0.01% SLVT cells, 32 of 32 floorplan items, four-state on the RTL and the netlist, and the abstract check on all its items.

Hand-off views
--------------

``make handoff`` gathered the views in ``build/handoff/``, and ``handoff/`` holds the committed ones, copied from that build by ``make handoff-commit``. Sign-off's rebuilt check compared the abstract, the three Liberty views and the two modes' constraints with the build and found them equal (6 of 6 items). The GDS, the netlist and the parasitics are not committed, because the repository keeps no layout data, netlists or extractions. Their SHA-256 stand in ``handoff/SHA256SUMS``, and ``make handoff-check`` in ``release-1`` found all three equal. The check failed, as it must, when one checksum of the list was altered.

A GDS carried its writing time in every structure header until commit ``75be43f``, so two streams of one DEF differed in 1,386 bytes. It is now written without timestamps, and two streams of the same DEF gave the same bytes.

Timing views against sign-off
-----------------------------

``make model-compare`` times each Liberty view in a wrapper netlist at 17 sample ports, which cover every clock, both directions and the ports of sign-off's worst paths, and compares the worst setup and hold slack of each with sign-off's timing of the same port in the function mode. A third column times the routed block flat, with its SPEF and the resolved constraints. Sign-off's port budgets count from a reference register's clock pin, so the model runs take each port's arrival or required time from the flat run: the reference pin's late arrival for setup and its early arrival for hold, plus or minus the budget.

The first comparison, on the timing of ``signoff-3``, found the inputs within 4 ps of sign-off except for two ports named below, and the outputs 4 to 42 ps optimistic. The clock-to-output arcs of the views carry no on-chip-variation derate. At SS, the late arc from ``clk`` to ``m_axi_araddr[29]`` is 702.5 ps where the flat path is 737.6 ps, which is 1.05 times as long, and the early arc is 652.0 ps against 619.5 ps, 0.95 times as long. The setup and hold arcs of the inputs do hold the derates. Hold was the optimistic side at every output, which is the error that would hide a hold miss at the chip.

The chip must therefore derate the instance's delay arcs as it derates its own cells (``set_timing_derate -cell_delay -early 0.95 -late 1.05`` on the instance), and the model runs now do so. With it, on the timing of ``release-1``:

::

    port                clock     check  corner  sign-off     flat    model  model-signoff  model-flat
    m_axis_tready       clk       setup  SS          41.6     36.3     28.4          -13.3        -8.0
    m_axis_tready       clk       hold   SS          72.4     75.3     75.9            3.5         0.6
    m_axi_rvalid        clk       setup  SS         187.8    181.3    181.9           -5.8         0.6
    m_axi_rvalid        clk       hold   SS          97.7    100.9    101.5            3.8         0.6
    m_axi_rdata[95]     clk       setup  SS         271.9    270.3    270.9           -1.0         0.6
    m_axi_rdata[95]     clk       hold   SS         104.6    107.3    107.9            3.3         0.6
    iommu_rsp_page[42]  clk       setup  SS         142.9    142.2    142.8           -0.1         0.6
    iommu_rsp_page[42]  clk       hold   SS          91.3     92.7     93.3            2.0         0.7
    db_valid            clk       setup  SS       >=205.4    245.2    240.4                       -4.8
    db_valid            clk       hold   SS          79.7     81.0     81.6            1.9         0.6
    apb_paddr[6]        apb_clk   setup  SS      >=4579.0   4651.8   4652.6                        0.8
    apb_paddr[6]        apb_clk   hold   SS          33.9     35.0     35.8            1.9         0.7
    apb_pwdata[0]       apb_clk   setup  SS      >=4674.7   4842.3   4843.1                        0.8
    apb_pwdata[0]       apb_clk   hold   SS          39.7     39.0     39.7            0.0         0.6
    jtag_tdi            jtag_tck  setup  SS       11768.1  11766.0  11766.5           -1.6         0.4
    jtag_tdi            jtag_tck  hold   SS          40.5     40.6     41.3            0.7         0.6
    jtag_tms            jtag_tck  setup  SS       11697.7  11686.1  11686.5          -11.1         0.4
    jtag_tms            jtag_tck  hold   SS          49.8     50.2     50.8            1.1         0.6
    m_axi_araddr[29]    clk       setup  SS         137.8     92.4    127.8          -10.0        35.4
    m_axi_araddr[29]    clk       hold   SS         322.6    296.2    331.8            9.2        35.6
    m_axi_awaddr[3]     clk       setup  SS         399.4    362.7    398.1           -1.3        35.4
    m_axi_awaddr[3]     clk       hold   SS         102.5     68.0    102.7            0.3        34.7
    m_axis_tvalid       clk       setup  SS         348.1    309.6    344.9           -3.2        35.3
    m_axis_tvalid       clk       hold   SS         150.9    118.1    151.7            0.8        33.5
    m_axis_tdata[106]   clk       setup  SS         396.2    358.3    393.6           -2.6        35.4
    m_axis_tdata[106]   clk       hold   SS         103.0     69.4    104.1            1.2        34.7
    apb_prdata[25]      apb_clk   setup  SS        4793.3   4785.4   4791.2           -2.1         5.8
    apb_prdata[25]      apb_clk   hold   SS         128.3    124.8    130.3            2.1         5.5
    apb_pready          apb_clk   setup  SS        4816.4   4807.7   4813.6           -2.8         5.8
    apb_pready          apb_clk   hold   SS         109.4    106.4    111.9            2.6         5.5
    jtag_tdo            jtag_tck  setup  SS        1830.6   1817.0   1829.1           -1.5        12.0
    jtag_tdo            jtag_tck  hold   SS       10110.3  10100.6  10112.3            2.0        11.8
    irq                 clk       setup  SS         367.5    340.3    365.2           -2.3        25.0
    irq                 clk       hold   SS         135.9    112.8    138.1            2.2        25.3


Over all 102 rows of the three corners, the model lies within 13.3 ps of sign-off wherever sign-off's table names the port. A ``>=`` marks a port that starts no endpoint's worst path in sign-off, where the table gives only a lower bound. TT and FF lie closer than SS. The largest differences:

- ``m_axis_tready`` setup, -13.3 ps at SS. The view's setup arc for this input is 7 to 9 ps worse than the flat layout even at the table's own grid points, and so is ``db_valid``'s (-4.8 ps). Interpolation, case analysis and the constraints were ruled out, and the cause inside the view writer was not found. The error is on the safe side.
- ``jtag_tms`` setup, -11.1 ps at SS. The view agrees with the flat layout within 0.4 ps, and the gap lies between the layout's timer and sign-off's. It was not traced, and the slack is 11.7 ns.
- ``m_axi_araddr[29]``, -10.0 ps setup and +9.2 ps hold at SS. The layout's timer reads this output 35 ps worse than the view and 45 ps worse than sign-off, because it takes an output's reference register on the capture side with a pessimism credit, where sign-off takes it on the path's own side without one.

The resolved constraints take each clock's reference register from the layout's extraction (``u_sched.in_flight[4][4]`` for ``clk``), and sign-off picks its own at each corner (``u_sched.in_flight[27][0]`` at SS). Timing the flat layout with sign-off's registers moved input slacks by 2 ps or less. The comparison fails on a model table with a port taken out (``make model-compare-bad``), and its script stops on any row it cannot read.

What the views leave out
------------------------

- The area in the Liberty cell is the sum of the cells' areas (28,749.9 um2), not the outline of 54,531 um2, which the LEF gives.
- Register-to-register timing inside the block appears only as a minimum period and pulse width on each clock pin. The minimum period on ``clk`` at SS is 943.0 ps, against 897.9 ps from the flat layout under the same constraints. The path that sets it was not traced.
- The views are written from the flow's constraints. ``scan_en`` and ``test_mode`` are free and have setup arcs, the three reset pins appear as plain setup arcs against their clocks (``jtag_trst_n`` included) without the reset bounds and false hold paths, and there is no shift-mode view.
- The macros have a typical view only. Their 10% derate is folded into every arc through a macro, and nothing in the view marks those arcs as estimates.
- The views carry no power, and every output's maximum capacitance is the top of its load table (46.08 fF), not a limit of the driving cell.
- ``apb_penable`` has no arcs, since the block does not read it.
- The early and late arcs stand in two timing groups with the same related pin, told apart by an ``sdf_cond`` on the early one. A tool that merges them loses the early delays.

Not run or not checked
----------------------

- The GDS, netlist and SPEF are handed over by checksum, not committed. The requirements keep netlists, GDS and SPEF out of the repository.
- ``make model-compare`` is a report with no limit, run by hand after the release run on its build. It is not part of ``make signoff``.
- Capture patterns for scan do not exist, and capture has not been simulated. Scan shift and BIST are the netlist simulations that ran.
- The views have not been read by another timing tool, and no chip-level run has used them.
