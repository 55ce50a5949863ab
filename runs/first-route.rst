First routed layout
===================

Runs ``route-1`` (commit ``689b5bd`` with the chain 15 constraint of ``ac9b354``) and ``route-2`` (commit ``f34f384``) took the placed design of ``place-2`` through the clock tree, global and detailed routing, a repair on extracted wires, fill and GDS (``make pnr-gds``) with 8 threads. The whole flow from synthesis to GDS takes about ten minutes.

``route-1`` stopped in detailed routing with 16 faults left after four rounds, all of one kind::

    violation type: Metal Spacing
        srcs: net:VSS
        bbox = (205.8960, 135.6840) - (205.9080, 135.7510) on Layer M5
    [WARNING DRT-9910] 16 violations are left after 4 rounds; this layout does not close.

They lie every 2.16 um along the south edge of the north-east cache macro, where the core's M5 straps stop and the macro's own M5 straps begin. The macro grid counted its strap offset from the macro's edge, and that macro's x, set flush with the core's east edge, is not a multiple of the strap pitch from the core's origin, so each core strap ended a fraction of a pitch beside a macro strap. In the trial netlist's floorplan the two happened to line up. The fix gives every macro a grid of its own whose offset continues the core's straps (``flow/grid.tcl``). ``route-2`` then routed with no fault.

.. list-table:: ``route-2`` by stage (setup at SS, hold at FF, TNS 0 at every stage)
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - Clock tree and repair
     - +38.3
     - +10.0
     - 1,738 clock buffers
   * - Global route and repair
     - +33.5
     - +10.7
     - 44 gcell edges over the 25% reserve, none short of tracks
   * - Detailed route
     - +46.0
     - +4.4
     - 0 faults
   * - Repair on extracted wires, final
     - +46.0
     - +11.7
     - 0 faults, 56% utilization

The project's checks on ``route-2``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock skew over every flip-flop and macro clock pin
     - 35.3 ps at SS, 29.5 ps at TT, 26.8 ps at FF, against 80 ps
   * - SLVT cells
     - 31 of 134,430 standard cells (0.02%), against 25%
   * - Scan shift through every chain on the final netlist
     - pass, 16 chains, 27,410 flip-flops
   * - Four-state simulation after reset
     - pass on the RTL and on the final netlist
   * - Memory BIST on the final netlist
     - pass on all 13 macros

The global router's reserve is 25% of each layer's tracks, and 44 edges still ask for part of it. No edge asks for more tracks than it has, and detailed routing closed, so we took the layout on. The timing figures are the flow's own, on the macros' typical view, and are estimates until sign-off reads them.
