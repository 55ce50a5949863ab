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

.. _first-synthesis.rst: first-synthesis.rst
.. _first-placement.rst: first-placement.rst
.. _first-route.rst: first-route.rst
.. _first-signoff.rst: first-signoff.rst
