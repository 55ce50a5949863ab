First whole sign-off
====================

Run ``signoff-1`` is the whole sign-off (``signoff run signoff/txg.toml -j 4``) on commit ``f34f384`` with the routed layout and GDS of ``route-2``, in both modes (``func`` and ``shift``) at SS, TT and FF with extracted parasitics, and the power workload ``+test=virus`` on the final netlist. It took about an hour on 4 cores, most of it in the timing audits and the DRC windows.

The checks that judge the design passed where they finished::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row txg:slack: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row txg:ir: remove the row

Most failures were of that kind: rows of ``signoff/pending`` written before there was a layout, under which nothing failed any more. Those rows are removed. Three faults of the configuration were real:

* ``structure`` found ``apb_penable`` unread. The APB subordinate starts a transfer on ``PSEL`` and always answers in the access phase or later, so it has no use for ``PENABLE``, which now stands under ``[[allow]]`` with that reason. The two entries for the scan ports matched nothing once the chains were stitched, and are removed.
* ``crossings`` found that the shift-mode entry for the resets matched nothing, since sign-off does not search the shift mode. It is removed.

.. list-table:: Figures of ``signoff-1``
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold slack
     - no failing item in either mode at any corner
   * - Static IR drop at 1.0 times virus power
     - VDD 0.73%, VSS 0.83% (limit 2.4%)
   * - Stream throughput
     - 889 beats per 1,000 cycles
   * - Coverage
     - lines and branches at or over 90%

The project's IR script, run with the power table of this run on ``route-2``, gives 1.32% on VDD and 1.41% on VSS at 1.25 times the virus power (105 mW), with the clock tree at 1.32% and 1.28%, against 3% and 2%. Sign-off feeds each rail at its 36 bump points on the M9 straps, as our script does, and both are estimates because the macros' power is the specification's figure, not a characterized view.
