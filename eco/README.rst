TXG engineering change 1
========================

Release 1.2 adds an interrupt for the end of a translation invalidation and sets the version field of ``ID`` to 0x02. Software used to learn that an invalidation had finished only by polling ``XLATE_STATUS.INVALIDATE_BUSY``. The change is made in metal alone on the routed base of release 1.2, which holds the spare and revision cells of the specification (section Spare cells and revision cells).

Release 1.3 folds this change into the RTL, the documents and the bench, so ``rtl/`` now equals the patched copy that ``make eco-src`` built at release 1.2's commit ``f5f4bef``. What stands in this folder applies to release 1.2's base. The patches, the mapping script, its make rules (``eco.mk``) and its sign-off configuration (``txg_eco.toml``, at ``signoff/`` in that commit) run from a checkout of ``f5f4bef``, whose Makefile includes ``eco.mk``. The tree of release 1.3 no longer includes ``eco.mk``, and CI no longer applies the patches, which would not apply to the folded tree.

The folder stays as the worked procedure for the next change in metal. Such a change starts from the routed base of the release that it changes, with its patches applied to a copy of that release's tree, a mapping script on that base's spares and a configuration with a ``[frozen]`` table on that base, as here. The spare and revision cells stay in the flow, so every later base carries them.

What changes
------------

.. list-table::
   :header-rows: 1

   * - Where
     - Change
   * - ``XLATE_STATUS`` bit 2 ``INVALIDATE_DONE``
     - Set in the cycle after ``INVALIDATE_BUSY`` falls, cleared by writing 1 to it. A set and a clear in the same cycle leave it set.
   * - ``IRQ_ENABLE`` bit 1
     - Enables ``INVALIDATE_DONE`` onto ``irq``, beside bit 0 for queue errors.
   * - ``irq``
     - High while either enabled source is set, one core cycle after the source.
   * - ``ID`` bits 7:0
     - 0x01 to 0x02.

``rst_n`` clears the bit, its enable and the last value of ``INVALIDATE_BUSY``, so an invalidation cut by a core reset does not set it. ``apb_rst_n`` and ``jtag_trst_n`` leave all three as they are. *TXG interface* states the registers in full once the patch is applied.

The patches
-----------

``rtl.patch``, ``tb.patch`` and ``doc.patch`` hold the RTL, bench and document changes. ``make eco-src`` copies ``rtl/``, ``tb/``, ``doc/`` and ``design.json`` to ``build/eco/src``, applies the patches there, and writes a ``design.json`` that names the copy's files. ``rtl/``, ``tb/``, the flow and its settings stay as they are, so make rebuilds the base byte for byte.

The RTL patch keeps the base's register names, because the equivalence check pairs registers by name. It adds five registers to ``txg_regs``: the last value of ``INVALIDATE_BUSY``, ``INVALIDATE_DONE``, its enable, and two read fields. The read multiplexer's path into ``response`` is among the slowest of the block (about 30 ps of slack in the flow), and an OR gate in front of ``response[2:1]`` cost 50 ps there. The new fields of a read are therefore registered beside the response, and joined to it on the way to the register crossing, which takes the answer in the cycle after the access. The port of ``txg_regs`` that carries the joined answer is renamed ``answer``. ``txg_apb`` gets ``REVISION`` = 0x02.

Mapping onto spares
-------------------

No tool computes a functional patch, so ``txg_eco.tcl`` holds the patched logic as 33 gates of the spare mix, each with the base signals it reads. Flops give QN only, so every base register is read inverted, and the word decodes use that directly. Inputs that a gate does not name stay on their tie, which makes an AO331 a three-input AND, for example. The script:

1. finds each base signal by register name (``u_register_link.target_valid``, ``target_request[48]``, the word bits 47:38, data bits 1 and 2, ``u_regs.commit_wait``, ``u_xlate.invalidate_busy``, ``u_regs.irq``, ``u_regs.response[2:1]``), and the core reset by walking the tree of buffers and inverters below the synchronizer's test-mode select, taking the net of the right polarity whose driver is nearest the register block. That driver is a small repair inverter, so the new logic reads the reset through a spare buffer beside it;
2. chooses a free spare for each gate and register. Each new net's length is taken as the half perimeter of its pins, nets that a base register drives count four times because they also start base paths, and a net from a cell to its own buffer counts eight times. Every cell first takes the free spare nearest its ideal place, then moves and swaps shorten the sum until none helps;
3. gives every new net longer than ``ECO_REACH_UM`` (50 um) that a spare gate or a base register drives a spare buffer beside its driver, and chooses again, up to eight rounds;
4. moves the taken spares' inputs from their ties to their nets, puts an OR in front of ``u_regs.irq``'s D pin, moves the loads of ``response[2:1]`` that lead only to the crossing's ``response_held`` to a join of each response bit with its read field (the register's own hold path and the scan chain keep its output), and flips version bits 0 and 1 between their revision cells;
5. destroys the wires of every net whose pins changed, routes them again (``global_route -start_incremental`` and ``-end_incremental``, then ``detailed_route``), and stops on a router violation, a slew or load miss, or any cell that was added, removed, moved or resized.

On the base of release 1.2 the script takes 45 spares: the 33 gates, the five flops, six buffers on long nets and the reset's buffer, for new nets of 1,158 um by half perimeter (``eco_map.tsv`` lists each). It routes 94 nets again, with no router violation. The flow's own timing of the result reads +60.5 ps of setup slack at SS and +6.5 ps of hold at FF, and the slowest transition on a changed net is 176.6 ps, on the output of ``u_regs.commit_wait``, which had ten loads before the change.

In the base, each of the two response bits reaches the crossing through an inverter, which also feeds the register's own hold path, and then a buffer that feeds only the crossing. The script walks such buffers and inverters until a load leads to the crossing alone, so here the buffer's input moves. Those loads read the true value, so the join is a NAND of the two QN outputs, an OAI22 with one input of each pair left on its tie. Where the loads read QN itself, the join is an AND of the two.

No fill is removed, since no cell moves. The router may also reroute neighbouring wires; sign-off counts every net whose wiring changed.

The new registers are spare flops that are already on the core clock's tree and on the scan chains, so the change touches no clock wire, and scan still reaches every flop of the block. Their hold is that of any register on the tree.

Sign-off
--------

``txg_eco.toml`` (name ``txg-eco``, at ``signoff/`` in ``f5f4bef``) includes the same locked limits as the base. It reads the patched copy's ``design.json`` and the synthesized patched RTL, so the bench runs on the patched RTL and the changed netlist, and the changed netlist is proved equal to the patched RTL. Its ``[frozen]`` table starts from the base's routed database and keeps the base layers (cells and fill in their places), ports, pins, pin order and outline, and the layers V7 to M9, which carry only the power grid. Its goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` to 0 and record ``nets_rerouted``.

The project's checks run on the changed layout with ``make eco-checks``: skew, SLVT share, floorplan, scan shift, BIST on the netlist, four-state runs, IR drop and the abstract.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-src``
     - the patched copy in ``build/eco/src``
   * - ``eco-syn``
     - the patched RTL synthesized, for the equivalence check
   * - ``eco-layout``
     - the changed database, DEF, netlist, parasitics and GDS in ``build/eco/pnr/final``, and ``eco_map.tsv`` with the spare that each gate took
   * - ``eco-handoff``
     - the hand-off views of the changed layout
   * - ``eco-checks``
     - the project's checks on the changed layout
   * - ``eco-spares``
     - the base's spare report with the leakage of the change's sign-off run
   * - ``eco-model-compare``
     - the change's timing views against its flat timing and its sign-off run
   * - ``eco-picture``
     - the README's picture of the changed layout
   * - ``eco-picture-spares``
     - the release record's placement picture of the changed layout, with the spare, taken spare and revision cells marked (``runs/txg_spares.png``)
