TXG integration notes
=====================

TXG is delivered as one hard block, ``txg``, for the DPU's four transmit ports. Each instance needs the same clocks, resets, bumps and routing reservation, and each is handed over with the views listed at the end of this page. The ports and registers are specified in *TXG interface* and the design in *TXG specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What the chip supplies
   * - ``clk``
     - 1.06 GHz (943 ps)
     - The core clock. The AXI4, AXI4-Stream, doorbell and IOMMU partners must run on it. The block's own tree keeps its skew within 80 ps, and the timing model gives the latency from the pin to the port registers, which the chip's tree balances against the partners.
   * - ``apb_clk``
     - 100 MHz (10 ns)
     - The APB clock, asynchronous to ``clk``.
   * - ``jtag_tck``
     - 50 MHz (20 ns) or slower
     - The TAP clock, asynchronous to both. It may be stopped.

In scan shift every clock runs at 10 ns, except ``jtag_tck`` at 20 ns.

Resets
------

All three resets are active low and may be asserted at any time, independently of each other. ``rst_n`` and ``apb_rst_n`` act through synchronizers and reset the registers synchronously, so each must be held low for at least four cycles of its running clock. That lets the synchronizer, the clock gates and the registers behind them all see it. The logic leaves reset three cycles after the pin rises.

``rst_n`` must also reset the AXI4, AXI4-Stream, doorbell and IOMMU partners, because transactions in flight are abandoned by both sides. ``jtag_trst_n`` clears the TAP directly without a ``jtag_tck`` edge, and it must be low at power-up (for example from the chip's power-on reset) so that the TAP and its BIST control start cleared. What a reset of one domain alone does is given in *TXG interface*, section Reset of one domain alone.

In function ``scan_en`` and ``test_mode`` must be held at 0. ``irq`` is a level in the ``clk`` domain and needs a synchronizer if the interrupt controller runs on another clock.

Port timing
-----------

Every port of the four core-clock interfaces is registered inside the block. An input must arrive within its budget after the mean clock arrival at the block's port registers, and an output is valid at the pin by the period less its budget. Inputs may change right after the clock edge (minimum delay 0), since the block repairs its own hold. The block assumes a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each output, so a longer wire outside needs a buffer near the pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - AXI4 manager (``m_axi_``)
     - South
     - 377 ps
   * - AXI4-Stream (``m_axis_``)
     - North
     - 377 ps
   * - Doorbell (``db_``)
     - East
     - 424 ps
   * - IOMMU (``iommu_``)
     - East
     - 519 ps
   * - APB (``apb_p``)
     - West
     - 5 ns
   * - TAP (``jtag_``)
     - West
     - 8 ns
   * - Every port in scan shift
     - All
     - 4 ns

The IOMMU port gets the largest budget because the IOMMU's walker sits across the die. The APB and TAP ports are asynchronous to the core, and their timing inside the block is bounded by its crossings.

M7 reservation and the abstract
-------------------------------

The block routes signals on M1 to M7 and leaves one M7 track in three free for the NoC spine. M7 runs north to south at a 64 nm pitch, and the free tracks are those numbered 0, 3, 6 and on from the die's west edge, over the full height of the block. No shape of the block lies on them, power included. In the LEF abstract these tracks are open and the rest of M1 to M7 is covered by obstructions, so the chip's router can use the reserved tracks across the block and nothing else below M8. The spine must land on exactly those tracks, so the block must be placed with its west edge on the chip's M7 track grid.

M8 and M9 hold the block's power grid, which the chip must not cross with signals.

Power bumps
-----------

The grid is fed from bumps on a 50 um pitch over the whole block. Bump centres lie at (25 + 50i, 25 + 50j) um from the die's south-west corner, VDD where i + j is even and VSS where it is odd, with pads 20 um across. The block's supply pins are its M9 straps under those pads. The die, about 238 x 151 um, takes five columns and three rows, 8 VDD and 7 VSS bumps. The chip's bump array must match this lattice at the block's origin.

IR drop between levels
----------------------

The drops of the levels add, so the chip's supply budget is shared between them. This block takes the specification's static limit, 3% of the supply at every instance and 2% at every clock-tree cell, on each rail, at 1.25 times the power of its virus workload. The block's analysis feeds each rail at its M9 straps under the bumps, so everything from those straps outwards, the bumps, the package and any chip-level metal, must fit in the remainder of the chip's budget.

The block's IR map is marked as an estimate because the macros' power rests on the specification's figures and their typical-only models. A block-level check is not enough on its own. Blocks that share bumps or package planes interact, and a block's connection to the global supply is a common cause of failure that LVS does not find (*Power Distribution in High-Performance Design*, sections 7.1.4 and 7.1.6). The chip must therefore repeat the analysis with this block in place. With gated clocks a block's peak current can reach 10 to 20 times its average (same paper, section 4), and the virus workload opens every gate, so its power is the figure to budget for. Dynamic drop is not analysed at block level and is left to the chip's analysis.

Scan and BIST
-------------

The block has 16 scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) over its functional flip-flops, each within one clock domain. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1. With ``test_mode`` at 1 the resets follow their pins directly. The TAP and its BIST control registers are outside the chains.

Memory BIST is reached through the IEEE 1149.1 TAP, whose instructions (``IDCODE``, ``BIST_CONTROL``, ``BIST_STATUS``, ``BYPASS``) are given in *TXG interface*, section Test ports. A run tests all 13 macros at the core clock in about 2,000 core cycles, so ``clk`` must run and the core must be idle. ``BIST_STATUS`` gives a pass bit and a fail bit for each macro. After a run, or after one is aborted, every queue is disabled and software must commit the rings again before it enables them.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The routed block merged with the kit's standard cells. The kit has no layout for its stand-in SRAM macros, so they stay empty cells of the right size, to be replaced by the chip's memories.
   * - LEF abstract
     - Outline, pins, M9 supply pins under the bumps, obstructions on M1 to M7 with the reserved M7 tracks left open.
   * - Liberty
     - Timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Paths through the macros rest on their typical-only models with a 10% derate and are estimates.
   * - Netlist
     - The final Verilog netlist with scan.
   * - SPEF
     - Parasitics extracted from the final layout.
   * - SDC
     - Constraints for ``func`` and ``shift``, with a written reason for each exception.
   * - IR map
     - Static drop of every instance on each rail at 1.25 times virus power, marked as an estimate.

Whether the delivered build is signed off, and against which figures, is stated in the README.
