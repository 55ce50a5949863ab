First placement on the designed floorplan
=========================================

Runs ``place-1`` (commit ``689b5bd``) and ``place-2`` (commit ``ac9b354``) took the synthesized netlist through floorplan, scan swap, global placement, scan stitch, repair and detailed placement (``make pnr-place``) with 6 threads. The core is 288.36 x 180.36 um (1.599:1) and the die 295.27 x 184.68 um, at 52.0% starting utilization (18,212 um2 of cells and 8,833 um2 of macros over 52,009 um2). Utilization after repair is 54%.

In ``place-1`` the worst setup path at the slow corner was a scan output::

    Startpoint: u_core_reset_in_apb.second_stage (clocked by apb_clk)
    Endpoint: scan_out[15] (output port clocked by clk)
      -377.00 429603.00   output external delay
      -556.84   slack (VIOLATED)

Chain 15 holds the APB flip-flops, since chains are filled largest domain first, but the constraints timed every scan port on ``clk``. The fix put the scan ports of chain 15 on ``apb_clk`` in all three constraint files. The netlist is the same in both runs (112,564 cells), since the change touches only port constraints. The worst core path in ``place-2`` is then a context's register-to-register path with 7 ps to spare.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, ideal clocks (ps)
     - Utilization
   * - ``place-1``
     - -556.8
     - -1102.2
     - 12.8
     - 54%
   * - ``place-2``
     - +7.0
     - 0
     - 12.8
     - 54%

Both figures are before the clock tree, with ideal clocks and estimated wires, 5% derates on cells and wires and 10% on the macros. The macros' timing rests on their typical view, so these figures are estimates.
