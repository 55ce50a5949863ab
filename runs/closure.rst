Closure
=======

This record covers the work between ``signoff-2`` and the closing sign-off ``signoff-3``: the timing audit that ran past its time-out, the crossing constraints restated for it, the throughput run at every packet size, and the mutant survivors.

Timing audit
------------

The checks clocks, sdc, constrained and exceptions read one audit of each mode's constraints. The audit traces every port twice, once without the exceptions and once with them, one port at a time (``find_timing_paths -from PORT``, both path types). Each trace searches the whole graph again, so its cost follows the design's size and not the port's fan-out.

What the logs of the earlier runs show:

.. list-table::
   :header-rows: 1

   * - Run
     - Pass
     - Ports reached
     - Time a port
   * - ``signoff-2`` (time-out 60 minutes)
     - second, with exceptions
     - 169 of 1,251
     - about 6 s
   * - ``signoff-2`` follow-up (time-out 4 hours, stopped at the end of that session)
     - first, without exceptions
     - 527 of 1,251 after 28 minutes
     - 3.2 s

The second pass was twice as slow as the first. Every crossing exception was written ``-from [get_clocks X] -to PINS``. A clock as a startpoint matches every path that it launches, from about 27,000 registers and from the 355 input ports whose budget is set on ``clk``. The timer carries each such exception's state along all of those paths until the endpoint shows that the ``-to`` does not match, so each trace of the second pass did that work for eight exceptions.

Each crossing now names its launching registers, and the bound and the hold cut reach nothing else:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Launching registers
     - Endpoints
   * - Request toggle and BIST run level into ``clk``
     - ``u_register_link.request_toggle``, ``u_tap.bist_run``
     - first stages of ``u_request_sync`` and ``u_run_sync``
   * - Held request into ``clk``
     - ``u_register_link.request_held[*]``
     - ``u_register_link.target_request[*]``
   * - Acknowledge toggle into ``apb_clk``
     - ``u_register_link.ack_toggle``
     - first stage of ``u_ack_sync``
   * - Held response into ``apb_clk``
     - ``u_register_link.response_held[*]``
     - ``u_register_link.source_response[*]``
   * - BIST done into ``jtag_tck``
     - ``u_mbist.bist_done``
     - first stage of ``u_done_sync``
   * - BIST fail bits into ``jtag_tck``
     - ``u_mbist.bist_fail[*]``
     - ``u_tap.data_shift[*]``

A trace of nine ports of ``func`` at SS, with every exception in place, on the layout of ``signoff-2``, took 4.0 s a port with the new form and 6.3 s with the old one, on a loaded machine.

In ``signoff-3`` the audit took 69 minutes in ``func`` and 68 in ``shift``, the two side by side. Sampled from its output as it ran, the first pass took about 35 minutes and the second about 25, against over an hour for the second pass alone before. The first pass does not depend on the exceptions: at 134,000 cells and 1,251 ports it takes about half the one-hour time-out that the sign-off command gives a tool, so ``patience = 4`` stays in the configuration as margin. clocks, sdc, constrained and exceptions all pass.

Same endpoints, same bounds
---------------------------

``scripts/crossing_bounds.tcl`` lists every path between two clocks and every path from a reset port, with its side (setup or hold), launch and capture clocks, whether a delay bound or the clocks set its check, and its slack. It was run on the routed layout of ``signoff-2`` with extracted SS parasitics, once with each mode's SDC before the change and once after it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Rows before
     - Rows after
     - Result
   * - ``func``
     - 461
     - 461
     - identical
   * - ``shift``
     - 63,529
     - 63,529
     - identical

Every row is a setup row with a delay bound, so no hold check is left between clocks in either mode, before or after.

The mode SDCs now also give each reset port an arrival at an edge of the clock that it mostly serves, as the flow SDC already did. Without one, the audit listed the three reset ports among the inputs with no ``set_input_delay`` and the five synchronizers' first stages among the unconstrained endpoints. With the arrivals, the crossing rows of ``func`` are unchanged and the reset rows keep their bound and their least slack (819.0 ps in ``func``, 182.8 ps in ``shift``). In ``shift`` two crossing rows are no longer listed between the two clocks, because a reset path now starts at the same clock and reaches the same first stage. ``report_checks`` on each of them gives the 943 ps bound and the same slack as before (776.4 ps and 746.3 ps) and no hold path.

Netlist
-------

Synthesis is timing-driven and reads the flow SDC. With the restated exceptions it mapped the frozen RTL to 112,216 cells, where the same RTL and the old SDC give 112,564 again (checked in a separate checkout). The layout follows the new netlist: 121,804 standard cells after placement and 133,640 after routing, taps and fill aside, in the same frozen outline at 51.98% starting utilization. The flow's own report after routing repair gave +39.8 ps of setup at the slow corner and +11.5 ps of hold at the fast one.

Throughput at every packet size
-------------------------------

``+test=throughput`` now measures each size in a window of its own, with eight busy queues on four contexts, buffers on any 32-byte boundary across pages, translation hits and a 200-cycle latency. The least is the figure that sign-off's goal reads. Every size meets 875 beats per 1,000 cycles, so the RTL was not changed.

.. list-table::
   :header-rows: 1

   * - Packet
     - Window (cycles)
     - Beats per 1,000 cycles
   * - 256 bytes
     - 14,000
     - 888
   * - 512 bytes
     - 14,000
     - 953
   * - 1,500 bytes
     - 12,000
     - 984
   * - 4,096 bytes
     - 12,000
     - 994
   * - 9,000 bytes
     - 12,000
     - 997

The run fails on a size under 875 and on an IOMMU request inside a window. Both were seen to fail once, in a private build with the rings starved to 16 descriptors (593 beats at 256 bytes) and with the cache warm-up skipped (272 IOMMU requests in the first window).

The 256-byte margin is 13 beats. A probe build (not committed) found the splitter's completion-record queue, 32 entries, full on 9,162 of the 14,000 cycles. With every packet in two buffers, the hardest mix, the figure was 880 over 14,000 cycles and 878 over 100,000. Those runs were made with a temporary setting and are not part of the bench.

Mutant survivors
----------------

The default draw had left three survivors. A new run catches one, and the other two cannot change an output in any reachable state.

*Translation hold (``txg_xlate.sv``, line 205).* With the hold inverted, a lookup issued during an invalidation sweep shares the stage-1 read with the sweep, misses and asks the IOMMU. ``+test=sweep`` invalidates domains and VMIDs that no queue uses, in mid-traffic on warm pages, and fails on any IOMMU request after the warm-up. On the mutant it fails in each of its eight rounds (for example ``4 IOMMU requests around invalidation 0 (kind 1), which matches no cached entry``), and on the RTL it passes, for seeds 1 to 11.

*Completion table index (``txg_complete.sv``, line 406).* The mutant loads ``handler_index`` from ``entry_index[free_entry]`` in every cycle, not only in the scan state. ``free_pointer`` changes only in the scan state (line 378) and on the edge from the report state back to it (line 395), so ``free_entry`` is fixed while the handler is away. Leaving the scan state needs an answered entry (line 364), so at least one write is outstanding and at most 32. ``entry_index`` is written only at ``allocate_pointer`` (line 328), which stays between one and 32 entries ahead of ``free_pointer`` because a full table stops new writes (lines 306 and 312). The entry at ``free_entry`` is therefore never written while the handler is away, and the value the mutant loads each cycle is the one that the RTL loaded as it left the scan state. ``handler_index``, the guest number and ``ERROR_ADDR`` are equal in every cycle. A scratch copy of the RTL with an assertion of that invariant passed all twelve runs, which left the scan state for only 35 cycles, all in ``+test=errors``.

*Idle-slot writes of ``EXERCISE_MACROS`` (``txg_rob.sv``, line 142).* The mutant drops the exercise writes to bank 1. ``exercise_write`` drives only the macros' write enable (line 149), so every register and control signal is unchanged. Data leaves the reorder buffer only through a real read of a valid slot (lines 152, 153 and 167), and only a real write makes a slot valid (lines 63, 85 and 86). An exercise write needs the slot to be invalid in the registered state and no real write to the bank in that cycle (lines 135, 136 and 142), so it never lands between a slot's real write and its read. Every real read returns the last real write in both designs. During BIST the wrapper selects the BIST port, and the March test writes each word before it reads it. A scratch copy with a shadow bit for each slot, set by real writes and cleared by exercise writes and checked at every real read, passed all twelve runs with 10,233 exercise writes in ``+test=virus`` and 6,638 and 19,415 in the two random runs.

The mutant check on this bench (``signoff run signoff/txg.toml --only mutants``, the configured draw) caught 29 of 30 in all modules and 19 of 20 in control logic, against 29 and 18 before. The survivors are the last two above.

Sign-off
--------

Run ``signoff-3`` is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit ``91a5178``, with an empty build folder. It synthesized the RTL, ran the flow to GDS and the hand-off views (9 minutes), ran the whole sign-off in both modes at SS, TT and FF with extracted parasitics (2 hours 32 minutes on 8 cores) and then the project's own checks. Its final DEF and netlist equal, byte for byte, the ones built in the working tree.

::

    SIGNOFF PASS txg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  exceptions   3 of 3 items passed, 8315 s
    PASS  constrained  19 of 19 items passed, 8316 s
            note: timed by set_max_delay alone, with no port budget: apb_rst_n, jtag_trst_n, rst_n
    PASS  clocks       22 of 22 items passed, 8317 s
    PASS  sdc          24 of 24 items passed, 8319 s

Worst slack in ps, from sign-off's timing with extracted parasitics and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
     - Recovery
   * - ``func``
     - SS
     - +41.6
     - +33.9
     - +137.8
     - +101.1
     - +824.1
   * - ``func``
     - TT
     - +199.6
     - +17.5
     - +246.1
     - +63.4
     - +857.3
   * - ``func``
     - FF
     - +255.1
     - +10.5
     - +291.9
     - +41.2
     - +876.9
   * - ``shift``
     - SS
     - +208.1
     - +33.9
     - +5,572
     - +101.1
     - +824.1
   * - ``shift``
     - TT
     - +438.1
     - +17.5
     - +5,715
     - +63.4
     - +857.3
   * - ``shift``
     - FF
     - +544.0
     - +10.5
     - +5,782
     - +41.2
     - +876.9

The worst setup path at SS runs from ``m_axis_tready`` to the stitcher's ``m_axis_tlast`` register, within its 377 ps budget. The worst hold path at every corner is ``apb_paddr[6]`` into the APB request register.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-2``
     - ``signoff-3``
   * - Cells after synthesis (standard cells)
     - 112,551
     - 112,203
   * - Standard cells after routing
     - 134,430
     - 133,640
   * - Cell area
     - 20,255 um2
     - 20,135 um2
   * - Wire length
     - 976,050 um
     - 970,594 um
   * - Setup and hold slack
     - +53.2 ps, +11.2 ps
     - +41.6 ps, +10.5 ps
   * - Static IR drop at 1.0 times virus power (limit 2.4%)
     - VDD 0.73%, VSS 0.83%
     - VDD 0.86%, VSS 0.83%
   * - Power on ``+test=virus`` at TT
     - 81.3 mW
     - 82.0 mW
   * - Stream throughput (goal 875)
     - 889, 256 bytes only
     - 888, least of five sizes
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 19 of 20
   * - Timing audit
     - stopped at its time-out
     - passes

The other checks passed as before: routing (0 opens, shorts or violations on 136,052 nets), DRC (258 rules on 114 of 570 windows, 153,959 markers in 16 rules that stock blocks also break left unjudged), LVS, gate simulation of both netlists from all four starts, equivalence, crossings, coverage (lines 99.4%, branches 99.0%), electrical and the goals (888 beats, die 54,531 um2).

The project's checks on the same layout: floorplan 32 of 32, skew 32.9, 24.3 and 25.5 ps at SS, TT and FF, SLVT 0.01% of the standard cells, static drop by the project's script at 1.25 times the virus power (105.8 mW) 1.40% on VDD and 1.40% on VSS (clock tree 1.40% and 1.29%), all 16 scan chains shifting 27,410 flops, no control output unknown after reset in four-state simulation, and BIST passing on all 13 macros.
