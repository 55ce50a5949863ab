First synthesis and the number of contexts
==========================================

Run ``syn-1`` synthesized the whole RTL at commit ``ac9b354`` with ``WALKERS`` = 4 at the slow corner, 943 ps, in the three flavours (``make syn``). It gave 112,564 cells, of which 27,458 are flip-flops and 70 are clock gates, with 13 macros. SLVT cells are 0.2% of the total, LVT 4.6% and RVT 95.2%.

.. list-table:: Flip-flops by unit in ``syn-1``
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - Walker contexts (4)
     - 13,712
   * - Splitter
     - 2,859
   * - AXI4 manager
     - 1,817
   * - Stitcher
     - 1,791
   * - Nested translation
     - 1,773
   * - Scheduler
     - 1,743
   * - Completion writer
     - 1,509
   * - Reorder buffer control
     - 1,318
   * - Registers, crossing, TAP, BIST, resets
     - 936

Combinational cells lose their unit's name in the flat netlist. Unit-alone synthesis with the same script gave 11,571 cells for one context, 10,544 for the splitter, 7,665 for the translation unit, 7,673 for the scheduler, 7,408 for the stitcher, 6,332 for the AXI4 manager, 5,855 for the reorder buffer and 5,635 for the completion writer.

The count is 2.25 times the plan's estimate of 50,000. Most of it is storage. The ASAP7 flip-flop has no enable and only an inverted output, so a held bit costs a flip-flop, an inverter and a hold multiplexer, and clock gates don't remove the multiplexer because the power workload forces every gate open. The storage is what the throughput needs: a 16-descriptor window of 116 bits in each context covers the 215-cycle reload, and 48 segment and 32 completion records cover the 36 segments and 25 packets in flight at a 200-cycle latency.

``WALKERS`` stays at 4. One context turns a two-descriptor packet into segments every 29.7 cycles at most (unit test of the walker), so three contexts give about 101 packets in 1,000 cycles against the 109 that 7 beats in 8 cycles need, and four give 131. The sign-off's size check allows 1.5 times the locked 100,000 cells, so the count passes it, but it is above the specification's estimate, and the README says so.
