TXG release 1.3.1 record
========================

Release 1.3.1 is release 1.3 with four faults of its RTL mended, laid out again on release 1.3's outline and pins. No feature was added. Each fault got a case in the bench first, seen to fail on release 1.3's RTL, and then its mend, after which the case passes. The mended RTL was laid out by the whole flow, since the changes reach the scheduler, the splitter, the AXI4 manager and the register crossing, too many places for a change in metal. The engineering-change scripts of release 1.2 in ``eco/`` are not needed for this layout and still run from a checkout of ``f5f4bef``.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend (commit)
   * - A read error or fault on an indirect table past its first beat or page recorded the entry's address in ``ERROR_ADDR`` (T + 0x20, or the page boundary), where *TXG interface*, Errors asks for the table's address T.
     - The walker recorded the address of the table entry being taken.
     - The walker keeps the table's address from the indirect descriptor and reports it for every error that comes from the table (``cc8a8ea``).
   * - A ``QUEUE_COMMIT`` cut by a core reset could complete with PSLVERR after the core had written the new ring, and a reset between the two ring-state words could leave a commit half written.
     - The APB side answered PSLVERR as soon as it saw the core reset, and the crossing's two halves were cleared by either reset, so the core's answer was lost while its write stayed.
     - The crossing's core half is cleared by the APB reset alone and answers for the core: the error response for an access that the core has not answered when its reset comes. A commit is answered when it starts, never starts while the core reset is asserted, and once started writes its second word through a reset (``94628b5``).
   * - After a read error on a buffer beat, the splitter went on issuing the packet's remaining bursts, the last 734 cycles after the error and after the used descriptor.
     - Only the reorder buffer and the stitcher saw the error.
     - The AXI4 manager reports each errored data beat's ID to the splitter, which takes the packet's remaining segments without reads and sends the rest of the segment in hand as fill bursts that make no read (``cdf1dd1``).
   * - A core reset with ``BIST_CONTROL`` left at 1 started a March C- run, which overwrote the ring state and cleared the enables, and a run cut by a core reset started again.
     - The request's synchronizer and its last seen level were cleared by the core reset while the TAP's level was not.
     - Both are cleared by the TAP reset alone, and the seen level holds through a core reset (``9621db2``).

A stale comment in ``flow/grid.tcl`` gave a reason that held only for the planned die (``88f08f6``).

Bench cases
-----------

The cases joined the ``errors``, ``resets`` and ``bist`` runs (``67d3e2e``), since sign-off takes no more than twelve runs. At that commit, with release 1.3's RTL, they failed:

.. code-block:: text

   ERROR_ADDR 00000000100241c0, expected 00000000100241a0   (SLVERR on the table's beat 1)
   ERROR_ADDR 000000001002a000, expected 0000000010029fd0   (second page faults at stage 1)
   ERROR_ADDR 0000000010030000, expected 000000001002fff0   (second page faults at stage 2)
   read error on buffer 1: 46 reads of the packet's remaining data, the last 734 cycles after the error
   QUEUE_COMMIT with core reset at cycle 24: PSLVERR, first fetch new ring slot 0
   QUEUE_COMMIT cut by core reset at cycles 0 to 80: 41 PSLVERR (last at 40), 40 OKAY (first at 41)
   BIST_STATUS 0003 after a core reset with BIST_CONTROL at 1
   BIST_STATUS 0003 after a core reset in the middle of a run

A first form of the commit mend answered the commit at its second write. The sweep then failed at one cycle only, with OKAY and the new base beside the old domain, because the ring-state port is registered, so a reset in the cycle before the second write still cleared it. The commit is now answered when it starts and its second write goes through a reset. On the mended RTL every run passes (``make bench``, Verilator build at 0.943 ns):

.. code-block:: text

   read error on buffer 1: 6 reads of the packet's remaining data, the last 4 cycles after the error, 0 later than 8
   fault on buffer 8: no read of the packet's remaining data
   QUEUE_COMMIT cut by core reset at cycles 0 to 80: 23 PSLVERR (last at 22), 58 OKAY (first at 23)
   +test=throughput   pass   FIGURE stream_beats_per_kcycle 888
   +test=errors       pass   121,083 cycles
   +test=resets       pass    75,972 cycles
   +test=bist         pass    47,520 cycles

The sign-off's design checks on the mended RTL (``make signoff-design``: lock, design, bench, mutants, coverage) passed. The two mutant survivors are the two known ones, the reorder buffer's idle-slot writes of ``EXERCISE_MACROS`` and the completion writer's table index away from its scan state (*Closure*, section Mutant survivors).

Known weaknesses of the cases: the commit sweep meets each core cycle at one phase of the APB clock only, so the cycle between the two ring-state words is hit at one point of the sweep; the BIST case reads ``BIST_STATUS`` about every 420 cycles; no case covers the error address of a malformed table at an address that is not a multiple of 16.

Layout
------

Synthesis at 833 ps mapped the mended RTL to 113,139 cells (release 1.3: 112,817), and its estimate met the clock with 4 ps to spare. The whole flow, unchanged, then gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - Clock tree (``4_1_cts``)
     - +11.8 ps
     - +8.1 ps
   * - Global route (``5_1_global``)
     - +15.2 ps
     - +8.1 ps
   * - Final (``6_final``)
     - +30.9 ps
     - +8.0 ps

The worst path at global route runs from a translation entry's state into a cache macro's address, a class that release 1.3 had too; release 1.3's flow read +37.1 ps there and +49.1 ps at the end. The router reported no violation and the global router 71 tracks of overflow, which detailed routing cleared. ``make handoff`` built the views, and commit ``64a62b5`` holds the abstract, the Liberty views and the mode constraints, and the checksums of the GDS (``57e0adf3…``), the netlist (``96aabd77…``) and the SPEF (``536a36e2…``).

.. image:: txg_routed.png
   :alt: Routed layout of release 1.3.1

.. image:: txg_spares.png
   :alt: Spare and revision cells of release 1.3.1

The routed layout, drawn by ``make pnr-picture-routed``, and its placement with the spare groups in yellow and the revision cells in cyan (``make picture-spares``). The macros stand where release 1.3 has them.

Sign-off
--------

Not yet run to its end on this layout. A first start of ``make signoff SIGNOFF_FLAGS="--record -j 8"`` was stopped after ten minutes, when the machine's memory ran short beside another sign-off run.

What was not done
-----------------

- The whole sign-off of this layout at both grades, with its records, the IR map and the project's checks.
- The release runs of release 1.3.1.
