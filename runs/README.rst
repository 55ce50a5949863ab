Runs
====

Each run that decided something has a record here. Figures come from the stage's own reports, at the slow corner unless stated, and rest on the macros' typical view, so they are estimates until sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - ``syn-1``
     - ``ac9b354``
     - synthesis
     -
     -
     -
     -
     -
     - 112,564 cells, 25,046 um2 with macros
     - `first-synthesis.rst`_
   * - ``place-1``
     - ``689b5bd``
     - detailed placement
     - -556.8
     - -1102.2
     - +12.8 (ideal clocks)
     -
     -
     - 54%
     - `first-placement.rst`_
   * - ``place-2``
     - ``ac9b354``
     - detailed placement
     - +7.0
     - 0
     - +12.8 (ideal clocks)
     -
     -
     - 54%
     - `first-placement.rst`_
   * - ``route-1``
     - ``689b5bd``
     - detailed route (stopped)
     - +27.9 at global route
     - 0
     - +10.7 at global route
     -
     - 16
     -
     - `first-route.rst`_
   * - ``route-2``
     - ``f34f384``
     - GDS
     - +46.0
     - 0
     - +11.7
     - 44 edges over the reserve, none short
     - 0
     - 56%, 134,430 cells
     - `first-route.rst`_
   * - ``signoff-1``
     - ``f34f384``
     - whole sign-off on ``route-2``
     - no failing slack item
     - 0
     - no failing item
     -
     - see record
     -
     - `first-signoff.rst`_

   * - ``gatesim-1``
     - ``d81b30d``
     - gate simulation of the synthesized netlist
     -
     -
     -
     -
     -
     -
     - `gate-simulation.rst`_
   * - ``gatesim-2``
     - ``37235e6``
     - gate simulation of both netlists
     -
     -
     -
     -
     -
     -
     - `gate-simulation.rst`_
   * - ``signoff-2``
     - ``6330d85``
     - ``make signoff`` from a clean checkout, recorded
     - +53.2
     - 0
     - +11.2 (FF)
     -
     - 0
     - 54,531 um2 die, 20,255 um2 cells
     - `clean-signoff.rst`_
   * - ``route-3``
     - ``df42554``
     - GDS, with the restated crossing exceptions
     - +39.8
     - 0
     - +11.5
     -
     -
     - 56%, 133,640 cells
     - `closure.rst`_
   * - ``signoff-3``
     - ``91a5178``
     - ``make signoff`` from a clean checkout, recorded, SIGNOFF PASS
     - +41.6
     - 0
     - +10.5 (FF)
     -
     - 0
     - 54,531 um2 die, 20,135 um2 cells
     - `closure.rst`_
   * - ``gatesim-3``
     - ``c44466e``
     - gate simulation of both netlists, inputs driven after the edge
     -
     -
     -
     -
     -
     -
     - `gate-simulation.rst`_
   * - ``release-1``
     - ``c44466e``
     - ``make signoff`` with ``--release`` from a clean checkout, SIGNOFF PASS
     - +41.6
     - 0
     - +10.5 (FF)
     -
     - 0
     - 54,531 um2 die, 20,135 um2 cells
     - `release-1.0.rst`_
   * - ``hold-1``
     - before ``356e477``
     - GDS from the ``release-1`` placement: chains in clock-tree order, delay cells, ends under the margin only, hold margin 10 ps
     - +20.3
     - 0
     - +10.4 (FF)
     -
     - 0
     - 1,031 hold cells
     - `release-1.1.rst`_
   * - ``hold-2``
     - before ``356e477``
     - as ``hold-1`` with a hold margin of 6 ps
     - +8.4
     - 0
     - +6.6 (FF)
     -
     - 0
     - 883 hold cells
     - `release-1.1.rst`_
   * - ``hold-3``
     - ``356e477``
     - GDS; hold repair keeps the setup margin
     - +33.9
     - 0
     - +6.8 (FF)
     -
     - 0
     - 887 hold cells, 123,995 cells
     - `release-1.1.rst`_
   * - ``hold-4``
     - before ``422b6c9``
     - as ``hold-3`` with input buffers as delay cells
     - +37.1
     - 0
     - +6.7 (FF)
     -
     - 0
     - 845 hold cells
     - `release-1.1.rst`_
   * - ``hold-5``
     - ``422b6c9``
     - GDS; global-route estimates from the extraction rules
     - +37.9
     - 0
     - +6.1 (FF)
     -
     - 0
     - 406 hold cells, 123,498 cells; sign-off failed electrical (slew at 12 pins)
     - `release-1.1.rst`_
   * - ``hold-6``
     - ``d42a3dd``
     - GDS; slew repaired after each hold repair, the finish stage stops on slew or load misses
     - +35.9
     - 0
     - +6.3 (FF)
     -
     - 0
     - 456 hold cells, 123,586 cells
     - `release-1.1.rst`_
   * - ``signoff-4``
     - ``d42a3dd``
     - sign-off of placement, routing, power, slack and electrical on ``hold-6``, recorded
     - +48.3
     - 0
     - +5.1 (FF)
     -
     - 0
     - 54,531 um2 die, 19,314 um2 cells
     - `release-1.1.rst`_
   * - ``release-2``
     - ``50884bb``
     - ``make signoff`` with ``--release`` from a clean checkout, SIGNOFF PASS
     - +48.3
     - 0
     - +5.1 (FF)
     -
     - 0
     - 54,531 um2 die, 19,314 um2 cells
     - `release-1.1.rst`_
   * - ``spares-1``
     - ``ced5f2e``
     - whole sign-off of the base of release 1.2, with spare and revision cells, recorded, SIGNOFF PASS
     - +69.4
     - 0
     - +4.6 (FF)
     -
     - 0
     - 54,531 um2 die, 19,577 um2 cells, 2,299 spare cells, 230 hold cells
     - `release-1.2.rst`_
   * - ``eco-1``
     - ``d8358ab``
     - whole sign-off of the metal-only change on the ``spares-1`` base, recorded, SIGNOFF PASS
     - +69.4
     - 0
     - +5.0 (FF)
     -
     - 0
     - 45 spares taken, 108 nets rerouted, no cell added, removed, moved or resized
     - `release-1.2.rst`_
   * - ``release-3``
     - ``f5f4bef``
     - ``make signoff`` with ``--release`` from a clean checkout: base and change rebuilt to their checksums, SIGNOFF PASS on the change, the project's 7 steps passed
     - +69.4
     - 0
     - +5.0 (FF)
     -
     - 0
     - the layout of ``eco-1``, every sign-off figure equal
     - `release-1.2.rst`_
   * - ``g1200-1``
     - ``7a1c41d``
     - whole sign-off at the 1.2 GHz grade, stopped after the electrical check failed the buffer of ``jtag_trst_n``
     - +28.0
     - 0
     - +5.2 (FF)
     -
     - 0
     - first layout at 833 ps
     - `release-1.3.rst`_
   * - ``g1200-2``
     - ``87cd89e``
     - whole sign-off at the 1.2 GHz grade, stopped after 11 checks had passed, when the abstract check found 900 pins moved from release 1.2's
     - +33.5 in the flow
     - 0
     - +6.1 in the flow
     -
     -
     - input buffers kept
     - `release-1.3.rst`_
   * - ``g1200-3``
     - ``d2d3b95``
     - whole sign-off at the 1.2 GHz grade, stopped when the machine was shut down in the constraints audit, after 24 checks had passed; no record written
     - +43.3
     - 0
     - +2.5 (FF)
     -
     - 0
     - release 1.2's pins, hold margin 6 ps
     - `release-1.3.rst`_
   * - ``g1200-4``
     - ``7a613d7``
     - whole sign-off at the 1.2 GHz grade with ``make signoff``, recorded: SIGNOFF PASS (29 passed), the project's six steps passed
     - +60.7
     - 0
     - +6.1 (FF)
     -
     - 0
     - 54,531 um2 die, 19,692 um2 cells, 2,299 spare cells, 463 hold cells; hold margin 8 ps
     - `release-1.3.rst`_
   * - ``t1060-1``
     - ``22401cb``
     - whole sign-off of ``g1200-4``'s layout at the 1.06 GHz grade with ``make signoff-1060``, recorded: SIGNOFF PASS (29 passed)
     - +127.3
     - 0
     - +6.1 (FF)
     -
     - 0
     - the same layout
     - `release-1.3.rst`_
   * - ``release-4``
     - ``f395a64``
     - ``make signoff`` with ``--release`` from a clean checkout at the 1.2 GHz grade, SIGNOFF PASS (30 passed), the project's six steps passed
     - +60.7
     - 0
     - +6.1 (FF)
     -
     - 0
     - the layout of ``g1200-4``, rebuilt byte for byte
     - `release-1.3.rst`_
   * - ``release-5``
     - ``dad9850``
     - ``make signoff-1060`` with ``--release`` from a clean checkout at the 1.06 GHz grade, SIGNOFF PASS (30 passed, record 17 of 17), then ``make handoff-check`` passed
     - +127.3
     - 0
     - +6.1 (FF)
     -
     - 0
     - the layout of ``g1200-4``, rebuilt byte for byte
     - `release-1.3.rst`_
   * - ``g1200-5``
     - ``64a62b5``
     - whole sign-off of release 1.3.1's layout at the 1.2 GHz grade with ``make signoff``, recorded: SIGNOFF PASS (29 passed); the project's floorplan checks failed on the starting utilization (52.37%), its four other steps passed; from commit ``2f646a8`` the checks waive that miss and pass on the same build
     - +40.7
     - 0
     - +8.1 (FF)
     -
     - 0
     - 19,926 um2 cells, 2,337 spare cells, 356 hold cells
     - `release-1.3.1.rst`_
   * - ``t1060-2``
     - ``2f646a8``
     - sign-off of release 1.3.1's layout, the build of ``g1200-5``, at the 1.06 GHz grade with ``make signoff-1060``, recorded: SIGNOFF PASS (29 passed); then ``make ir-1060`` passed (VDD 1.31%, VSS 1.41% at 1.25 times)
     - +89.7
     - 0
     - +8.1 (FF)
     -
     - 0
     - the layout of ``g1200-5``
     - `release-1.3.1.rst`_
   * - ``release-6``
     - ``83b8dc0``
     - ``make signoff-1060`` with ``--release`` from a clean checkout at the 1.06 GHz grade, SIGNOFF PASS (29 passed, record 17 of 17; lock N/A, since the clone stood outside the project's folder, and compared alone on the same commit: LOCK PASS), then ``make handoff-check`` passed
     - +89.7
     - 0
     - +8.1 (FF)
     -
     - 0
     - the layout of ``g1200-5``, rebuilt byte for byte
     - `release-1.3.1.rst`_

``runs/signoff.csv`` holds the figures of the last recorded runs, written by the sign-off command's ``--record`` option. Up to release 1.1 these were the figures of ``signoff-4`` and those of ``signoff-3`` that ``signoff-4`` did not measure (bench, size and the constraints audit, whose inputs did not change). The layout of ``route-3``, ``signoff-3`` and ``release-1`` is one and the same, so is that of ``hold-6``, ``signoff-4`` and ``release-2``, so is that of ``eco-1`` and ``release-3``, and so is that of ``g1200-4``, ``t1060-1``, ``release-4`` and ``release-5``. Since release 1.2 the file holds two sets of rows: ``txg`` for the base (``spares-1``) and ``txg-eco`` for the change (``eco-1``). Release 1.3 adds ``txg_1200`` (``g1200-4``), and ``t1060-1`` renewed the ``txg`` rows with the 1.06 GHz grade's figures of the same layout. ``g1200-5`` renewed the ``txg_1200`` rows with release 1.3.1's figures, and ``t1060-2`` the ``txg`` rows with the 1.06 GHz grade's figures of the same layout. The layout of ``g1200-5``, ``t1060-2`` and ``release-6`` is one and the same.

.. _first-synthesis.rst: first-synthesis.rst
.. _first-placement.rst: first-placement.rst
.. _first-route.rst: first-route.rst
.. _first-signoff.rst: first-signoff.rst
.. _gate-simulation.rst: gate-simulation.rst
.. _clean-signoff.rst: clean-signoff.rst
.. _closure.rst: closure.rst
.. _release-1.0.rst: release-1.0.rst
.. _release-1.1.rst: release-1.1.rst
.. _release-1.2.rst: release-1.2.rst
.. _release-1.3.rst: release-1.3.rst
.. _release-1.3.1.rst: release-1.3.1.rst
