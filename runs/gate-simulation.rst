Gate simulation of the synthesized netlist
==========================================

Sign-off's gate simulation runs every bench run on the synthesized and on the final netlist, from three random starts and from all ones, with cells taken from Liberty and no delays. In ``signoff-1`` and again in ``gatesim-1`` (commit ``d81b30d``, ``signoff run signoff/txg.toml --only gatesim``) the synthesized netlist failed three runs from every start, while the final netlist of the same RTL passed all of them::

    fail synth/test=errors: fails from seed1, seed2, seed3, ones: BENCH FAIL
    fail synth/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL
    fail synth/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL

The errors run showed queues that stayed enabled after their errors had been reported::

    ERROR cycle 38521: register 130 reads 00400000, expected 00000000 (mask ffffffff)
    ERROR cycle 41288: register 130 reads 00c00000, expected 00000000 (mask ffffffff)

Cause
-----

We rebuilt the failing simulation with monitors on the queue enable register, the APB request register and the core side of the register crossing. The error cleared the enable bit of queue 22 as it should, but a second ``QUEUE_ENABLE_SET`` pulse for the same queue followed 421 ns later and set it again. Every APB access was sent across the crossing twice: once with the address of the access before it and once with its own. The bench changed ``PSEL`` and the address with non-blocking assignments on the APB clock edge. In this netlist the clock reaches the registers through a continuous assignment, and the simulator let the request-valid register see the new ``PSEL`` in the edge's own time step while the state and address registers saw the old values. The register then issued a request with the previous address, and the real one followed a cycle later. The final netlist's clock tree delays every register's clock by the same number of steps, so it did not show the race.

The netlist is not at fault. The equivalence check proves it equal to the RTL, and the same race would need an input to change within a hold time of the clock edge on silicon.

Fix
---

The bench now drives every APB input 1 ns after the APB clock edge (commit ``37235e6``). The core-side ports were still driven on the core clock's edge then. From commit ``c44466e`` on, every core-side input changes 236 ps after the rising edge of ``clk`` and the TAP inputs 1 ns after the falling edge of ``jtag_tck``, and gate simulation passed every run on both netlists from all four starts (``gatesim-3``, ``signoff run signoff/txg.toml --only gatesim``, 24 of 24 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Synthesized netlist
     - Final netlist
   * - ``gatesim-1``
     - ``d81b30d``
     - errors, config and bist fail from all four starts
     - not run (no layout yet in that build)
   * - ``gatesim-2``
     - ``37235e6``
     - every run passes from all four starts
     - every run passes from all four starts
