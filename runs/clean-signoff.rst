Sign-off from a clean checkout
==============================

Run ``signoff-2`` is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a fresh clone of commit ``6330d85``, with an empty build folder. It synthesized the RTL, ran the flow to GDS and the hand-off views (6.5 minutes), ran the whole sign-off in both modes at SS, TT and FF with extracted parasitics (2 hours 14 minutes on 8 cores), and then the project's own checks. The layout is the one of ``route-2``: the flow repeats exactly at its fixed thread counts, and the final DEF of this run equals, byte for byte, the one built in the working tree.

Verdict and failing items
-------------------------

::

    SIGNOFF FAIL txg (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    ERROR clocks       0 of 1 items passed, 6825 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every
            time-out); see build/signoff/txg/timing/func/SS/audit.log

The four failures are one. clocks, sdc, constrained and exceptions read a single audit of each mode's constraints, and that audit was stopped at its one-hour time-out. It had traced every port and path group once without the exceptions (about 45 minutes) and was tracing them again with the exceptions in place, at 169 of 1,251 ports. The second pass queries ports one at a time wherever an exception changes a bus's paths, which at 134,000 cells takes several seconds a port. ``patience = 4`` in the configuration now gives each tool four hours. A run of those four checks with it was started on the same layout and had not finished when this record was written, so they stay in ``signoff/pending``.

Every other check passed, among them the ones that had not reported in ``signoff-1``: routing (0 opens, shorts or rule violations on 136,831 nets), DRC (258 rules on 114 of the die's 570 windows, with 155,512 markers in 15 rules that stock blocks also break left unjudged), mutants, goals and the gate simulation of both netlists.

Slack by mode and corner
------------------------

Worst slack in ps, from sign-off's timing with extracted parasitics and 5% OCV. No item is negative.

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
     - +53.2
     - +23.8
     - +161.9
     - +103.5
     - +863.1
   * - ``func``
     - TT
     - +222.1
     - +14.8
     - +256.9
     - +65.8
     - +889.2
   * - ``func``
     - FF
     - +264.2
     - +11.2
     - +300.9
     - +44.1
     - +901.8
   * - ``shift``
     - SS
     - +182.8
     - +23.8
     - +5,596
     - +103.5
     - +863.1
   * - ``shift``
     - TT
     - +429.8
     - +14.8
     - +5,703
     - +65.8
     - +889.2
   * - ``shift``
     - FF
     - +548.1
     - +11.2
     - +5,765
     - +44.1
     - +901.8

The worst setup path at SS runs inside context 2, from ``plan_next_size[0]`` to ``fetch_addr[63]``. The worst hold path at every corner is ``scan_in[15]`` into the scan input of the core-reset synchronizer's first stage in the APB domain. Hold at the macros' data inputs, which need 50 ps, is +19.6 ps at FF in the flow's own final timing over all 1,769 of them. The clock tree hangs the macro clock pins on the register tree, and the flow's hold repair after the tree put delay buffers on the rest.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop at 1.0 times virus power (limit 2.4%)
     - VDD 0.73%, VSS 0.83%
   * - Power on ``+test=virus`` at TT
     - 81.3 mW, every pin annotated
   * - Stream throughput (goal 875)
     - 889 beats per 1,000 cycles
   * - Coverage
     - lines 99.4%, branches 99.0%
   * - Mutants
     - 26 of 30 over all modules, 17 of 20 in control logic
   * - Slew and capacitance
     - no pin over its limit in either mode at any corner
   * - Die, core and cell area
     - 54,531 um2, 52,009 um2, 20,255 um2

The run wrote these figures to ``runs/signoff.csv`` (``--record``), against which later runs' record check compares.

The mutant survivors of this draw were a reserved bit of context 0's window, a constant in context 1's segment count, ``EXERCISE_MACROS`` writes to idle reorder-buffer slots, a translation entry's state address, the translation unit's hold on lookups, the completion writer's table index while away from its scan state, and the translation slot-drop flag. The bench at commit ``7dba819`` catches four of them. The other three change nothing that the ports show, as far as we can tell: the idle-slot writes are the power workload's only, the completion table cannot be written while the handler is away from its scan state, and a lookup let through during an invalidation sweep misses and asks the IOMMU again.

The project's checks
--------------------

``make signoff`` then ran the project's own checks on the same build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets on the placed design
     - 32 passed, 0 failed
   * - Clock skew over every flip-flop and macro clock pin (limit 80 ps)
     - PASS: 35.3 ps at SS, 29.5 ps at TT, 26.8 ps at FF
   * - SLVT share (limit 25%)
     - PASS: 0.02% of 134,430 standard cells
   * - IR at 1.25 times virus power (3% at every instance, 2% at every clock-tree cell)
     - PASS: VDD 1.32% (clock tree 1.32%), VSS 1.41% (clock tree 1.28%) at 104.9 mW, with sign-off power and the specification's macro power
   * - Scan shift through all 16 chains on the final netlist at 100 MHz
     - PASS: 16 chains, 27,410 flops, no mismatch
   * - Four-state simulation, RTL and final netlist
     - PASS: every control output known at 762 checks, on both
   * - Memory BIST on the final netlist
     - PASS: all 13 macros

After the run
-------------

The bench gained the directed cases of commit ``7dba819`` after ``signoff-2`` had started. ``signoff run signoff/txg.toml --only lock,design,bench,mutants,coverage,gatesim`` with that bench, on the same layout, passed every one of those checks: mutants 29 of 30 and 18 of 20, both netlists through every bench run from all four starts, and the same 889 beats per 1,000 cycles and 11,115 cycles of the workload run as recorded.

Not run or not judged
---------------------

- clocks, sdc, constrained and exceptions, as above.
- antenna is not applicable, since the kit has no antenna rules. frozen, rebuilt, levels and faults have nothing listed for this block.
- The macros' timing and power are the kit's typical-only views with the specification's power, so every figure that touches a macro is an estimate.
