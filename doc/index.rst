TXG documents
=============

TXG is the virtio packed-ring transmit gather engine of a virtualization-offload DPU, one flat block in ASAP7 at 1.06 GHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - *TXG specification*
     - The design, its order and ownership rules, budgets, clocking, floorplan, power grid and test plan.
   * - *TXG interface*
     - Ports, registers, what each reset does and the outcome wherever requests meet.
   * - *TXG units and their interfaces*
     - The signals between the units inside the block.
   * - *TXG design review*
     - The review's findings, their fixes and the runs that cover them.
   * - *TXG integration notes*
     - What the chip supplies and receives: clocks, resets, port budgets, bumps, IR share, scan, BIST and the hand-off views.
