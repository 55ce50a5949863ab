TXG specification
=================

TXG is the transmit gather engine of a virtualization-offload DPU. It takes doorbells for 64 virtio transmit queues, walks each queue's packed ring, translates every guest address through a two-stage cache, reads the buffers over a 256-bit AXI4 manager port and sends each packet whole on a 256-bit AXI4-Stream. When a packet has left, its used descriptor is written back over the same AXI4 port. The DPU carries four of these engines, one for each 200 Gb/s port.

The block is one flat design, ``txg``, in ASAP7 at 1.06 GHz (943 ps at the SS corner, 0.63 V and 100 C). It holds about 50,000 standard cells and 13 SRAM macros. There is no partition. The whole block fits one sign-off run in memory, so its flat timing is its own timing and no budget is split between levels inside it.

The ports, the registers and the outcome wherever two requests meet on one resource are given in *TXG interface*, and the unit-to-unit signals in *TXG units and their interfaces*. This page gives the design behind them, its sizes and margins, its floorplan and clocking, and the tests that show it works.

Data flow
---------

Data enters at the south edge, turns in the reorder buffer at the centre of the block and leaves at the north edge::

                         AXI4-Stream (north edge)
                                  ^
                              stitcher
                                  ^
                     reorder buffer, 256 slots
                                  ^
   doorbell -> scheduler -> walker contexts -> splitter -> AXI4 AR/R (south edge)
                                  |      ^
                                  v      |
                         nested translation <-> IOMMU (east edge)

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit (modules)
     - Job
   * - Doorbell and scheduler (``txg_doorbell``, ``txg_sched``)
     - Keeps 64 pending bits and the queue enables, assigns pending queues to free contexts in round-robin order, counts each queue's packets in flight and owns the ring-state macro.
   * - Walker contexts (``txg_walker``, ``WALKERS`` of them)
     - Load a queue's ring state, prefetch descriptors into a window, check AVAIL and USED against the wrap counter, follow chains and indirect tables in ring order, cut buffers at 4 KB pages, request translations and queue translated segments.
   * - Nested translation (``txg_xlate``, ``txg_xlate_stage``)
     - Stage 1 maps IOVA pages to GPA pages, stage 2 maps GPA pages to HPA pages. Misses go to the IOMMU. Runs the init sequence and invalidations.
   * - Splitter (``txg_split``)
     - Serves one packet at a time, cuts segments into INCR bursts of at most 16 beats, allocates reorder-buffer slots and read IDs.
   * - AXI4 manager (``txg_axi``)
     - Arbitrates AR, routes R by ID (descriptor IDs to contexts, data IDs to the reorder buffer), carries AW, W and B for completions.
   * - Reorder buffer (``txg_rob``)
     - 256 slots of 256 bits, written in any order from R and read in slot order.
   * - Stitcher (``txg_stitch``)
     - Byte-aligns and merges segments and emits each packet whole with ``tkeep``, with the error flag on ``tlast``.
   * - Completion writer (``txg_complete``)
     - Writes each packet's used descriptor after its last beat has left.
   * - Registers (``txg_apb``, ``txg_regs``, ``txg_cdc_handshake``)
     - APB register file in ``apb_clk`` and a request/acknowledge crossing to the core.
   * - Test (``txg_tap``, ``txg_mbist``)
     - IEEE 1149.1 TAP and a March BIST of all 13 macros at core speed.
   * - Wrappers (``txg_sram_sp``, ``txg_rf_1r1w``, ``txg_icg``, ``txg_sync``, ``txg_reset_sync``)
     - Every macro, clock gate and synchronizer sits behind one of these.

``WALKERS`` may be 2 to 8 and is 4 until the first synthesis count decides it.

Normal operation
----------------

We follow one packet through the block. Queue 5 has a ring of 256 descriptors whose avail index is 10 and whose wrap counter is 1. The driver writes a chain of two descriptors at indices 10 and 11, each pointing to a 128-byte buffer on a 32-byte boundary, and rings the doorbell for queue 5.

1. The doorbell sets ``pending[5]``. When a context is free and no other context is loading, the scheduler reads the queue's two ring-state words, clears the pending bit and hands the queue to that context.
2. The context translates the ring's page and fetches descriptors 10 to 17 in one fetch of four beats on its own descriptor ID (56 plus the context number). It checks each descriptor's AVAIL and USED flags against the wrap counter. Descriptor 10 has NEXT set, so descriptor 11 belongs to the same chain.
3. The context looks up each buffer's page in the translation cache. On a hit the host page comes back six cycles later. The context queues one segment for each buffer, the first one marked as a packet start and the second as its end, both carrying the head's index 10 and wrap 1.
4. The splitter picks the context because its next segment starts a packet. It cuts each segment into one burst of four beats, takes eight reorder-buffer slots in order and two free data IDs, and issues both reads on AR.
5. The eight data beats come back on R in any order and are written into their slots. The stitcher reads the slots in order, shifts the bytes into place and sends eight beats with ``tdest`` 5, the last one with ``tlast``.
6. When the last beat has been taken, the completion writer reads the ring base, translates base + 16 x 10 and writes the used descriptor. It carries the buffer ID of descriptor 11, length 0, and AVAIL and USED both 1. The descriptor's 16 bytes take one half of a 32-byte write beat (the lower half here, since 16 x 10 is a multiple of 32).
7. Its B response lowers queue 5's count of packets in flight. The context has meanwhile moved the avail index to 12.

A context keeps walking while descriptors are available. It gives its queue back when the next head is not available, when a chain is aborted, or at the budget of 256 descriptors described below.

Order and ownership
-------------------

These rules keep each queue's packets and completions in ring order while several contexts share the queues. Small Murphi models check them at the sizes where requests collide (``make model``), and what the models find is recorded in *TXG design review*.

Assignment and release
~~~~~~~~~~~~~~~~~~~~~~

A queue is walked by at most one context. A doorbell to an enabled queue sets its pending bit and the assignment clears it. A doorbell in the same cycle as the clear wins, so the bit stays set. The scheduler assigns a queue only when it is enabled, pending and not held, only to a free context, and only while no other context is loading. A context is loading from its assignment until it has queued the first segment of a packet.

A context releases its queue when the next head descriptor is not available, on a chain abort, or at the end of the chain that reaches the budget of 256 ring descriptors. A chain is never split by the budget, and an indirect descriptor counts as one. A budget release of an enabled queue sets the pending bit again, so the queue goes to the back of the round robin and is assigned again once it is no longer held. A budget release is skipped while no other queue is pending and assignable, because it would only stall the queue. A context at its budget also keeps walking while another context is loading, so two contexts never reload at the same time.

A context is free only once all its segments have passed the splitter and none of its descriptor reads is outstanding. Beats of reads that it no longer wants are dropped by count.

Held queues
~~~~~~~~~~~

A queue is held from its assignment until the context that released it is free, and also while its count of packets in flight is not zero. The count rises when the splitter takes a packet's first segment and falls at one of three events:

- the B response of the packet's used-descriptor write,
- the last beat of a packet that writes no used descriptor (an aborted chain),
- a translation fault on the used-descriptor address, which also disables the queue and records the address.

A held queue is not assigned again, and an APB commit of its base, size or domains completes with PSLVERR and has no effect. ``QUEUE_HELD`` shows the held bits. Two hazards are closed this way. A second context cannot take a released queue while the first context's packets still wait for the splitter, so packets of one queue cannot be reordered. Software cannot rewrite a ring's base while packets of the old ring are still in the block, so no used descriptor lands in the new ring.

The count must always fall. Every packet that the splitter takes ends at exactly one of the three events above, and the completion writer reports it with ``packet_retire_valid``.

Ring fetches
~~~~~~~~~~~~

A descriptor fetch is cut at the end of the ring and at every 4 KB boundary, so it reads 1 to 8 descriptors in 1 to 4 beats, sized from its 32-byte alignment. For example, a ring of 256 descriptors at a 4 KB base with its head at 250 is fetched as 250 to 255 and then 0 to 7 of the next lap. Each window entry carries its ring index and wrap bit, so rings of one or two descriptors never read words outside the ring. The window is refilled a beat at a time. A stale prefetch, in which the head was available and a later descriptor was not, is fetched again from the first unavailable descriptor.

Packets and completions
~~~~~~~~~~~~~~~~~~~~~~~

The splitter serves one packet at a time and picks only a context whose next segment starts a packet. Packets therefore never interleave in the reorder buffer or on the stream, and packets and completions of one queue follow ring order.

The ring-state words have one writer at a time. A commit from APB writes base, size and domains and sets the avail index to 0 and the wrap counter to 1. The holding context writes the avail index and wrap counter back at release. The completion writer keeps no index. Each packet carries its chain head's ring index and wrap bit, and that is where its used descriptor goes. A chain of n ring descriptors advances the ring by n. The used descriptor's buffer ID is that of the chain's last ring descriptor, its length is 0, and AVAIL and USED both equal the head's wrap bit.

Errors
~~~~~~

A chain is aborted on a read error of one of its descriptors or of its indirect table, on a translation fault on a ring or table page, on a chain descriptor still unavailable after one refetch, on a malformed indirect table, or on a chain longer than the ring. The context then queues an end marker with the error flag and the stitcher closes the open packet with ``tlast`` and the error bit. No used descriptor is written, the queue is disabled and the failing guest address is recorded.

A translation fault or read error on a buffer ends the packet early with ``tlast`` and the error bit. The context still walks the chain to its end, the remaining segments issue no reads, and the used descriptor is written. After a read error the splitter learns of it from the AXI4 manager, so no new burst of the packet is issued later than 8 cycles after the error beat. Bursts issued before then are still read and their data dropped. A packet with no data beat (a fault on its first byte, or only zero-length buffers) leaves as one beat with ``tkeep`` all 0 and ``tlast``, and its completion fires on that beat. A zero-length buffer makes no segment and no read. The full list of causes is in *TXG interface*, section Errors.

Translation and invalidation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every guest address is an I/O virtual address and is translated page by page. This covers ring fetches, indirect tables, buffers and used-descriptor writes.

The tag arrays are cleared by an init sequence of 64 writes each after core reset and after a BIST run, and lookups wait until it has finished. A hit writes nothing. A miss asks the IOMMU, installs the answer by rewriting its set's word with the new way (the macros have no write mask) and looks up again.

An invalidation (all, by stage-1 domain, or by VMID) runs in four steps:

1. New lookups are held.
2. Lookups already in the pipeline finish with the old epoch.
3. The epoch flips, and a sweep over the 64 sets clears every matching entry while lookups stay held.
4. Lookups resume.

Holding lookups through the sweep matters. A lookup that ran during the sweep could hit a stale entry that the sweep had not reached yet and mark it with the new epoch.

Every translated access carries the epoch of its lookup until it ends. A buffer read ends at its last data beat, a ring or indirect-table read at its last beat, a used-descriptor write at its B response and an IOMMU miss at its fill. The fill of an old-epoch miss is dropped and its requester looks up again. The invalidation is reported done, and another one accepted, only when no access of the old epoch is left. An invalidation written while one is busy completes with PSLVERR and has no effect. One epoch bit is therefore enough, because the epoch cannot flip twice while an old access is outstanding. Once done is reported, no read or write reaches a page that the invalidation removed.

Reorder buffer
~~~~~~~~~~~~~~

A slot's valid bit is set by the same edge that writes the macro, so the slot's earliest read is the next edge. No macro sees a read and a write of one address on one edge. A slot is reused only after the stitcher has read it.

State after power-up and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM contents are undefined after power-up and after BIST. The queue enable and pending bits are flip-flops that reset to 0, and the end or abort of a BIST run clears them too, so software must commit every ring again before it enables a queue.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Role
     - Macro (size)
     - Count
     - Use
   * - Stage-1 tags, stage-1 data, stage-2 tags, stage-2 data
     - ``fakeram7_64x256`` (33.25 x 46.8 um), single port
     - 4
     - 64 sets, four 64-bit ways in one word. Tags and data of a stage are read together.
   * - Reorder buffer
     - ``fakeregfile_128x64`` (8.36 x 33.6 um), 1R1W with ``rclk`` and ``wclk``
     - 8
     - Two banks of 128 slots, each four macros wide. Both clocks are the core clock, gated apart.
   * - Ring state
     - ``fakeram7_128x64`` (16.72 x 21.6 um), single port
     - 1
     - Two words a queue. Word 2q holds the base, word 2q+1 the size, avail index, wrap counter and domains.

A stage-1 way holds a valid bit, IOVA page bits 51:6 and the stage-1 domain, 55 bits in all, and a stage-2 way the same with the VMID. The set index is page bits 5:0, so each stage holds 64 x 4 = 256 entries.

The macro area is 4 x 1,556.1 + 8 x 280.9 + 361.2 = 8,832 um2.

Every macro has its pins on its left edge in M4, with a setup and a hold time of 50 ps. Their data inputs number 4 x 264 + 8 x 80 + 73 = 1,769 (the register files' write masks are tied high). Each must hold its value 50 ps past the edge at the fast corner, so we expect hold repair on these pins to take a large share of the buffers added after synthesis.

The macros come with a typical Liberty view only. Their timing at the slow and fast corners therefore carries a 10% derate (the 218 ps clock-to-output becomes 240 ps), and every figure that rests on it is an estimate. Their Liberty energy is 2 to 6 times the specification's power figures. We take the specification's figures:

.. list-table::
   :header-rows: 1

   * - Macro
     - Power at one access a cycle
     - Energy an access at 1.06 GHz
   * - ``fakeram7_64x256``
     - 2.0 mW
     - 1.89 pJ
   * - ``fakeregfile_128x64`` (each port)
     - 1.2 mW
     - 1.13 pJ
   * - ``fakeram7_128x64``
     - 1.2 mW
     - 1.13 pJ

A reorder-buffer macro read and written in the same cycle counts as two accesses, 2.4 mW. With every macro busy every cycle, as in the power workload, the macros take 4 x 2.0 + 8 x 2.4 + 1.2 = 28.4 mW. Left at the Liberty figures, sign-off's power would hold the grid to a load that the block never draws, and its 2.4% would mean about 1.1% at the specification's power. The flow and sign-off therefore read run-time copies of the three Liberty views, made under ``build/`` by a committed script from the kit's files. The copies change only the internal power, which gives the energies above, and keep the timing as it is. The project's IR script uses the same figures.

The kit's Verilog for these macros is a stub or has the wrong ports, so the project writes their simulation models.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock (port and SDC name)
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 833 ps (1.2 GHz grade) or 943 ps (1.06 GHz grade)
     - 10 ns
     - Core clock. Setup uncertainty 28 ps and hold uncertainty 8 ps, in every mode and grade.
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - Asynchronous to ``clk``.
   * - ``jtag_tck``
     - 20 ns
     - 20 ns
     - Asynchronous to both. It may be stopped.

Every crossing is a synchronizer or held data qualified by one. Each is bounded by ``set_max_delay -ignore_clock_latency`` of one core period of the grade with its hold check cut. There are no clock groups and no blanket false paths. The register crossing carries a request as held data qualified by a synchronized toggle, and its response the same way back.

Resets
~~~~~~

The resets (``rst_n``, ``apb_rst_n``, ``jtag_trst_n``) are active low and asserted from outside. ``rst_n`` and ``apb_rst_n`` reach their domains through two-stage synchronizers, and ``jtag_trst_n`` reaches the core, where it aborts BIST, the same way. ASAP7's scan flip-flops have no asynchronous clear, so every register of the core and APB domains resets synchronously from the synchronized reset, and the reset must be held while its clock runs. A reset takes effect within three cycles of its own clock and the logic leaves reset three cycles after the input rises. A clock gate is open while its domain's reset is asserted, so every register behind it sees the reset edge.

A reset of one domain alone acts as follows:

- ``rst_n`` resets the core logic together with its AXI4, AXI4-Stream, doorbell and IOMMU partners, which share the core clock. Transactions in flight are abandoned by both sides. An APB access to a core register made while the core is in reset completes at once with PSLVERR, has no effect and reads 0. One that the reset cuts is answered as *TXG interface*, section Registers, says: with PSLVERR and no effect if the core had not carried it out, and normally if it had. The APB registers, including the core-reset status bit, answer normally. The ring-state macro keeps its contents.
- ``apb_rst_n`` resets the APB registers, and the core keeps running on the configuration it holds. Both halves of the register crossing are reset by ``apb_rst_n``, so a half-finished access is dropped and never repeated.
- ``jtag_trst_n`` resets the TAP and aborts a BIST run. The macros then go through their init as after BIST.

No port accepts a transfer while the logic behind it is in reset, and each accepts one in the first cycle after its reset ends. Translation lookups wait for the tag init, about 70 cycles, but the ports do not.

The TAP is the exception to synchronous reset. IEEE 1149.1 lets TRST act without a TCK edge, and the TAP clock may be stopped at power-up. The TAP and its BIST control registers are therefore non-scan flip-flops cleared directly by ``jtag_trst_n``, so a BIST run can never start by itself at power-up. They lie outside the scan chains, as the controller of the test, and the testbench checks them through the TAP.

Modes and scan
~~~~~~~~~~~~~~

``func`` is the main mode. In ``shift``, sign-off's mode files hold ``test_mode`` and ``scan_en`` at 1 by case analysis. The flow's own SDC leaves both free, because an ICG whose ``SE`` is held at 1 passes no clock edge in the timer, and the shift paths behind it would never be repaired.

Scan is full on the functional flip-flops in 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one clock domain. The clock gates are ASAP7 ICG cells inside ``txg_icg``, with ``SE`` driven by ``scan_en``. The macro enables are held off while ``scan_en`` is high. With ``test_mode`` high the synchronized resets follow their pins directly.

Memory BIST
~~~~~~~~~~~

BIST runs a March C- over all 13 macros in ``func`` at the core clock, with the core idle, and takes about 2,000 core cycles. It is started, aborted and read through the TAP, whose instructions are listed in *TXG interface*, section Test ports. A run clears the queue enables and pending bits when it ends or is aborted.

Budgets
-------

Throughput
~~~~~~~~~~

The target is a stream beat on 7 of every 8 cycles for packets of 256 bytes and up, with translation hits, 32-byte-aligned buffers, a 200-cycle memory latency and ``tready`` high, at 4 walker contexts. The design meets it with at least four busy queues, each with a ring of at least 1,024 descriptors and at least 256 of them kept available. That is 7/8 x 32 bytes x 1.06 GHz = 29.7 GB/s, which covers the port's 25 GB/s. The measured figure is ``stream_beats_per_kcycle``, and it must be at least 875.

A 256-byte packet takes 8 beats, so the target is 0.875 / 8 = 0.109 packets a cycle, or one packet every 9.14 cycles. We size for the hardest mix, in which every packet has two buffers and so two descriptors.

*R channel.* Each packet needs 8 data beats and one descriptor beat (two 16-byte descriptors), 9 beats in all, so R is busy 0.109 x 9 = 98% of cycles at the target. A one-buffer packet needs half a descriptor beat. R therefore sets the ceiling, and every beat of R that carries nothing useful comes straight off the stream.

*Discarded prefetches.* When a context releases a queue at its budget, it drops up to a full window of prefetched descriptors, 16 descriptors or 8 beats. With eight busy queues on four contexts, a budget release happens every time a context reaches its budget. The table gives the cost for two-descriptor packets.

.. list-table::
   :header-rows: 1

   * - Budget
     - Packets a release
     - Discarded beats a packet
     - R beats a packet
     - Stream ceiling (beats a cycle)
   * - 32 descriptors
     - 16
     - 8 / 16 = 0.5
     - 9.5
     - 8 / 9.5 = 0.842
   * - 256 descriptors
     - 128
     - 8 / 128 = 0.0625
     - 9.06
     - 8 / 9.06 = 0.883

At 32 descriptors the stream stays below the target (about 0.86 with a partly filled window), so the budget is 256 descriptors. The margin that remains, 0.883 against 0.875, is less than 1%, and the test mix of one- and two-buffer packets gives more (0.909 at an average of 1.5 descriptors a packet). Any bubble on R eats into it directly.

*Budget releases.* Each context carries a quarter of the rate, 0.027 packets a cycle, so it reaches 256 descriptors after 256 / (2 x 0.027) = 4,680 cycles, and across four contexts a release falls about every 1,170 cycles (1,560 at 1.5 descriptors a packet). The throughput run measures 256-byte packets over 14,000 cycles, which holds about ten releases. Larger packets release far less often, so their windows of 12,000 to 14,000 cycles hold few or none, and a 100,000-cycle window (``+window=100000``) gave figures within one beat of the short ones.

*Reorder buffer.* A slot is taken when its burst is issued and freed when the stitcher reads it, about 213 cycles later at a 200-cycle latency. At 0.875 data beats a cycle that is 0.875 x 213 = 186 slots in use, which the 256 slots hold with 70 to spare.

*Read IDs.* A two-buffer packet issues two bursts, so bursts come at 2 x 0.109 = 0.219 a cycle. An ID is busy from AR to its last beat, about 207 cycles, so 0.219 x 207 = 45 data IDs are in use. IDs 0 to 55 carry data (56 of them) and IDs 56 to 63 carry one context's descriptor fetches each.

*Window.* At four contexts each needs a packet every 4 / 0.109 = 36.6 cycles. While one context reloads a queue, which takes about 215 cycles for the ring-state read and the first fetch's round trip, the other three must carry the whole rate. Each then needs a third of it, one packet every 27.4 cycles. Covering a 207-cycle fetch round trip at that rate takes 0.0365 x 2 x 207 = 15 descriptors in flight or buffered, so the window holds 16 descriptors (12 suffice at 1.5 descriptors a packet) and is refilled a beat at a time.

*Stitcher.* The stitcher may lose at most one cycle a packet, which leaves 8 beats in 9 cycles, 0.889 beats a cycle.

A single busy queue gets at most the rate of one context, a third of the target, which is why the target needs four busy queues. The throughput run uses eight.

Nested-hit latency
~~~~~~~~~~~~~~~~~~

A nested hit must return the host address at most 7 cycles after the guest address enters. Counting edges from the request's arrival:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - The request register takes the guest page.
   * - 2
     - The stage-1 tag and data macros take the set index.
   * - 3
     - Four tags are compared and the way selected. The GPA page is registered.
   * - 4
     - The stage-2 macros take the set index.
   * - 5
     - Compare and select. The HPA page is registered.
   * - 6
     - The output register presents the answer.

That is 6 edges against the limit of 7, so one edge is spare. The tight cycles are 3 and 5. After the macros' clock-to-output (240 ps with the derate) and the 28 ps uncertainty, 943 - 28 - 240 = 675 ps remain for the wire from the macro pins, a 55-bit compare of four ways, a 4:1 select and the register's setup. This figure rests on the macros' typical model and is an estimate. An assertion in the translation unit checks the latency of every uncontended hit in every bench run.

Ring-index loop
~~~~~~~~~~~~~~~

A context's ring index and wrap counter update in one cycle. The loop is the head descriptor's flag compare against the wrap counter, the consume decision and a 15-bit increment that wraps at the ring size and flips the wrap counter. All its inputs come from registers, so the loop has 943 - 28 = 915 ps less one clock-to-output and one setup. It is met when setup timing closes at the slow corner.

Port budgets
~~~~~~~~~~~~

The table gives the 1.06 GHz grade. Speed grades gives the 1.2 GHz grade's budgets, which keep the same shares of the core period.

Every data input and output of the AXI4, AXI4-Stream, doorbell and IOMMU ports is registered at the port, and ready signals come from skid buffers, so a budget covers one path between a port register and its pin. Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF. Budgets count from the mean clock arrival at the port registers. What is left inside is the period less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside budget (in and out)
     - Left inside
   * - AXI4 manager (``m_axi_``)
     - South
     - 377 ps
     - 943 - 377 - 28 = 538 ps
   * - AXI4-Stream (``m_axis_``)
     - North
     - 377 ps
     - 538 ps
   * - Doorbell (``db_``)
     - East
     - 424 ps
     - 491 ps
   * - IOMMU (``iommu_``)
     - East
     - 519 ps
     - 396 ps
   * - APB (``apb_p``)
     - West
     - 5 ns of 10 ns
     - 4.97 ns
   * - TAP (``jtag_``)
     - West
     - 8 ns of 20 ns
     - 11.97 ns
   * - Every port in ``shift``
     - All
     - 4 ns of 10 ns
     - 5.97 ns

The IOMMU budget is the largest from outside because the IOMMU's walker sits across the die, which leaves this port the least time inside. Its registers must sit at the east edge. The minimum input delay is 0, so each input register needs its hold time and the 8 ps uncertainty from the wire and buffer between pin and register.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
   * - Walker contexts, four at about 5,000
     - 20,000
   * - Splitter and reorder-buffer control
     - 6,000
   * - Stitcher
     - 5,000
   * - Nested translation
     - 5,000
   * - BIST and TAP
     - 5,000
   * - Port registers and skid buffers
     - 4,000
   * - Registers and crossing
     - 1,500
   * - Total before repair
     - 46,500

Timing repair, hold buffers and the clock tree add the rest. The first synthesis count decides ``WALKERS``. The locked cell figure is a ceiling at twice 50,000.

Speed grades
------------

One layout serves two speed grades. The 1.06 GHz grade is the block of releases 1.0 to 1.2. The 1.2 GHz grade runs the core clock at 833 ps at the same slow corner (SS, 0.63 V, 100 C), with the same 28 ps setup and 8 ps hold uncertainty and the same derates, on the same outline and pins, so that it can take the slower part's place in the chip. We close the layout at 833 ps and sign it off against each grade's limits. Only the core clock and the budgets that scale with it differ between the grades. ``constraints/txg_grade.tcl`` holds those numbers, and every mode file and the flow's constraints read them for the grade named by ``TXG_GRADE``.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz grade
     - 1.2 GHz grade
     - Share of the core period
   * - Core clock ``clk`` in ``func``
     - 943 ps
     - 833 ps
     -
   * - AXI4, AXI4-Stream, ``irq`` and scan ports, outside budget
     - 377 ps
     - 333 ps
     - 40%
   * - Doorbell (``db_``)
     - 424 ps
     - 375 ps
     - 45%
   * - IOMMU (``iommu_``)
     - 519 ps
     - 458 ps
     - 55%
   * - Crossing and reset bounds (``set_max_delay``)
     - 943 ps
     - 833 ps
     - 100%
   * - APB, TAP, and every port in ``shift``
     - as in Port budgets
     - as in Port budgets
     -

What is left inside a port path at 833 ps is 833 - 333 - 28 = 472 ps for AXI4 and the stream, 430 ps for the doorbell and 347 ps for the IOMMU port, against 538, 491 and 396 ps at 943 ps. A port path therefore loses 66, 61 or 49 ps, and every path inside the core clock loses the full 110 ps.

Path budget
~~~~~~~~~~~

The budget starts from release 1.2's sign-off at 943 ps (run ``eco-1``, ``func`` at SS), which had 194 endpoints under 110 ps of setup slack. ``scripts/path_budget.py`` sorts every endpoint of that run into a class and subtracts its class's loss, so the estimate assumes the same netlist and clock tree. Every class under 110 ps, and each class that the plan must watch, is in the table.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Class (worst endpoint)
     - At 943 ps
     - Estimate at 833 ps
     - How it closes
   * - Walker piece, cursor and remaining (``piece`` from ``cursor``)
     - +69.4
     - -40.6
     - Threshold voltage and sizing on the page-room subtract and its 32-bit compare with ``remaining``
   * - Stream counters (``u_regs.beat_count``)
     - +73.6
     - -36.4
     - Threshold voltage and a faster adder from synthesis at the grade. A lagging carry is not allowed, because a read could see a torn value.
   * - Walker fetch address (``fetch_addr`` from ``plan_next_size``)
     - +78.7
     - -31.3
     - Threshold voltage and sizing on the 64-bit add
   * - Completion handler address (``u_complete.handler_guest``)
     - +81.1
     - -28.9
     - Threshold voltage and sizing on the 64-bit add
   * - Scheduler pick (``u_sched.pick_queue``)
     - +81.9
     - -28.1
     - Threshold voltage on the 64-to-6 priority encoder
   * - Register read multiplexer (``u_regs.response``)
     - +95.6
     - -14.4
     - Threshold voltage, and ``u_regs`` placed beside ``u_register_link``
   * - Walker window and entry flags
     - +95.6
     - -14.4
     - Sizing of the write-enable tree to 2,048 window flops, threshold voltage
   * - Stitcher record (``u_stitch.current``)
     - +97.8
     - -12.2
     - Threshold voltage and a buffered load enable
   * - Walker segment store
     - +99.3
     - -10.7
     - Threshold voltage
   * - Other walker, splitter and translation registers (``stage_state``, ``stitch_segment``, ``slots_free``, ``access_count``, ``base_guest``, ``info_addr``)
     - +101.6 to +108.7
     - -8.4 to -1.3
     - Threshold voltage and sizing
   * - Translation hit pipeline (issue select into the tag macros' ``addr_in``)
     - +101.9
     - -8.1
     - Threshold voltage on the issue decision, the select placed at the macro pins
   * - Clock-gate enables (the walker's window gate)
     - +97.2
     - -6.9
     - Threshold voltage on the enable cone. The gate's own check moves with the tree.
   * - Ring-index and wrap-counter loop (``index``)
     - +104.6
     - -5.4
     - Threshold voltage and sizing on the 15-bit compare and increment, with the loop's registers placed together
   * - Macro outputs, translation arrays (into ``result_page``)
     - +123.2
     - +13.2
     - Placement at the macro pins. The figure rests on the macros' typical model.
   * - AXI4 inputs (``m_axi_arready`` into the address load)
     - +113.2
     - +47.2
     - Met on the budget
   * - IOMMU inputs and outputs
     - +155.0
     - +106.0
     - Met on the budget, registers at the east edge
   * - Crossing bounds
     - +566.0
     - +456.0
     - Met
   * - Reset bounds, ``shift`` (``rst_n`` through the reset bypass)
     - +212.2
     - +102.2
     - Met

The reorder buffer's macro outputs never set the worst path at their endpoints, so the run has no figure for them. At 943 ps the block was 95% RVT cells and 0.01% SLVT, so threshold voltage is the main lever. An LVT cell is about a fifth faster than its RVT twin, which on a 700 ps path gives far more than the 41 ps that the worst class lacks. Synthesis maps at the grade's period with every threshold voltage, and the layout's repairs swap and size on top. The flow keeps SLVT out of its repairs, so the SLVT share stays far below its 25% limit.

The grade needs no RTL change. Synthesis at 833 ps left 5 endpoints under zero at placement (``worst slack max -26.7`` before the clock tree), and the layout's own repairs then met setup with ``6_final slow setup worst 19.4 ps`` after routing, on the first layout at the grade. If a class had stayed open, the fallbacks were a registered page-room in the walker (used at least six cycles after the cursor moves) and a split scheduler pick (one more cycle against a reload of about 215 cycles), neither of which touches a fixed item.

Fixed items at 833 ps
~~~~~~~~~~~~~~~~~~~~~

*Ring-index loop.* It stays in one cycle, with 833 - 28 = 805 ps less one clock-to-output and one setup. The ``index_step`` assertion holds it in every bench run.

*Nested hit.* It still takes 6 edges against the limit of 7. Cycles 3 and 5 get 833 - 28 - 240 = 565 ps after the macros' derated clock-to-output, for the wire from the macro pins, the 55-bit compare of four ways, the select and the setup. This rests on the macros' typical model and is an estimate. If the macros' real read at SS turns out slower than their 10% derate allows, the read data is registered at the macro pins. That takes the spare edge and gives 7 edges, the limit, and needs no other change. On the first routed layout at the grade, the translation arrays' paths stayed positive up to a late derate of about 1.44 on the macros (DR-33).

*Throughput.* Every figure in Throughput counts cycles, and the repairs of release 1.3 change no cycle of traffic without errors, so the bench's 888 beats per 1,000 cycles at 256 bytes holds at either grade. At 1.2 GHz the target of 7 beats in 8 carries 7/8 x 32 bytes x 1.2 GHz = 33.6 GB/s. The target keeps its memory latency of 200 cycles. The same memory is 226 cycles at 833 ps, for which the window needs 17 descriptors in flight against its 16. A probe build of a copy of the bench at 226 cycles gave the same five figures as at 200 (888 to 997 beats per 1,000 cycles). With every 256-byte packet in two buffers, the hardest mix, the figure falls to 829 at 226 cycles (849 with 8 contexts) against 876 at 200. That is still 31.8 GB/s at 1.2 GHz, and the requirement is stated at 200 cycles, so the design is unchanged (DR-36).

*Scan shift and BIST.* Shift runs at 10 ns in either grade. BIST runs on the core clock, so its paths into the macros and to ``bist_fail`` are timed at 833 ps in ``func``, and some of them were among the five endpoints under zero at placement.

Hazards of the faster grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Hold at FF.* Faster cells and upsizing shorten the early paths too. The flow's hold margin is taken again from the measured gap between its hold slack and sign-off's at the grade, as in release 1.1. On the first signed-off layout at the grade (``g1200-3``, margin 6 ps) the flow was up to 5.55 ps optimistic under 30 ps of hold, against 3.9 ps in release 1.1, so by that release's rule the margin became 8 ps. On the layout with 8 ps (``g1200-4``) sign-off's hold at FF is +6.1 ps and the flow was up to 3.94 ps optimistic under 30 ps, inside the margin.

*Power and IR.* Dynamic power rises with the clock. The target is an energy per core cycle no more than 5% above release 1.2's (81.651 mW at 943 ps, 77.0 pJ a cycle), which is about 97 mW at 833 ps. Static drop follows the current, so the IR limits are checked again at the grade's virus power.

*Clock latency against the ports.* Budgets count from the mean arrival at the port registers, so the tree's insertion delay does not eat into them, but the spread of port registers about that mean must stay within sign-off's port skew bound, which at 833 ps is the tighter one.

*Leakage.* Each LVT cell leaks several times its RVT twin, so the record states leakage and the share in LVT cells.

Floorplan
---------

Outline
~~~~~~~

The core is a 1.6:1 rectangle, wide from east to west, at 52% starting utilization, counting the standard cells of the scan netlist and the macros over the core area. With about 9,000 um2 of cells and 8,832 um2 of macros:

- core area (9,000 + 8,832) / 0.52 = 34,290 um2,
- width sqrt(34,290 x 1.6) = 234 um, height 234 / 1.6 = 146 um.

Outside the macros the cells fill 9,000 / (34,290 - 8,832) = 35% of the area, which leaves room for hold and repair buffers near the macro pins. The outline is fixed at RTL freeze from the scan netlist's cell area and then joins the locked targets.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``689b5bd`` with ``WALKERS`` = 4. A later RTL change needs a reason from a sign-off report, a review finding, a failing test or a planned change. From freeze on, CI also runs the coverage check. The one change since is commit ``e0a0bda``, which takes the version field of ``ID`` from revision cells (section Spare cells and revision cells) and leaves every other register and port as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 112,216 (112,203 standard cells and 13 macros)
   * - Standard cells after placement, taps aside
     - 121,804
   * - Standard cells after routing, taps and fill aside
     - 133,640
   * - Cell area of the scan netlist
     - 18,199 um2, with 8,833 um2 of macros
   * - Core at 52% and 1.6:1
     - (18,212 + 8,833) / 0.52 = 52,009 um2, 288.36 x 180.36 um (1.599:1)
   * - Die
     - 295.27 x 184.68 um, 54,531 um2

Synthesis is timing-driven and reads the flow constraints. When the crossing exceptions were restated to name their launching registers, it mapped the same RTL to 112,216 cells in place of 112,564, and the counts above are those of that netlist. The core was fixed from the first netlist, 18,212 um2 of scan cells, and holds the second at 51.98%. Release 1.3.1's repairs added about 300 flip-flops on the frozen outline (27,766 registers after synthesis, against 27,463), and its scan netlist fills 52.37% of the core, 0.27 point over the target of 52.0% within 0.1 point. The outline stays frozen, since the die area is a locked goal, and the design is not cut to meet the figure. The floorplan check keeps the target and prints this miss as waived, with its reason, for a figure from 52.1% to 52.4%; any other figure fails.

The floorplan takes this core and die from the flow settings (``CORE_AREA`` and ``DIE_AREA``) and no longer derives them from the netlist, so a later netlist keeps the outline. The floorplan check fails on any other outline, and the die area is a locked goal of at most 54,531 um2.

The estimate above assumed 9,000 um2 of cells. The scan netlist has twice that, mostly flip-flop storage (the contexts' descriptor windows and the segment and completion records that cover the memory latency), so the core is half as large again as planned.

Bands
~~~~~

The floorplan follows the data flow from south to north.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Band
     - Contents
   * - South
     - AXI4 port registers, the walkers' prefetch buffers, the splitter and the completion writer, about 60% of the cells.
   * - Centre
     - The eight reorder-buffer macros in one row of four mirrored pairs, between the R registers below and the stitcher above.
   * - North
     - The stitcher straight above the reorder buffer, and the stream registers on the north edge, about 13% of the cells.
   * - East
     - The four translation macros in two pairs, stage 1 flush with the south-east corner of the core and stage 2 with the north-east corner. The translation logic, the IOMMU and doorbell registers sit between the pairs.
   * - West
     - APB registers, crossings, TAP, BIST controller, and the ring-state macro flush with the west edge at a quarter of the core height, its pins facing the scheduler.

The reorder-buffer row is centred at 55% of the core height, from about 64 to 97 um above the south core edge. At an average of 0.18 um2 a cell, the south band below it then has about 10,500 um2 free for about 5,100 um2 of cells (49%), and the north band about 7,500 um2 for about 1,100 um2 (15%). We leave the north band roomy on purpose. The stitcher and the clock gates of the macros beside it draw the densest current in the block, and spreading them lowers the local drop.

Each pair of macros is one macro placed ``MY`` beside one placed ``R0``, so that their pin edges face a shared channel. No macro is turned by 90 degrees.

*Translation pairs.* In each pair the tag macro sits on the inside (``MY``) and faces the data macro (``R0``) across the channel. A pair is 33.25 + 20 + 33.25 = 86.5 um wide and 46.8 um tall. Each macro has 520 signal pins on its 46.8 um edge. A channel 20 um wide holds about 555 M3, 416 M5 and 208 free M7 vertical tracks, about 1,180 in all, against the pair's 1,040 pin nets, and the nets can also leave on M6 over the macros, whose obstructions stop at M4. Each channel opens towards the middle of the east edge, where the two pairs leave 146 - 2 x 46.8 = 53 um for the translation logic.

*Reorder-buffer pairs.* Each pair holds the same 64-bit slice of both banks, so the two macros share their write data. The pair then has 64 shared write-data nets and, for each macro, 64 read-data nets, 16 address and enable nets and two clocks, 228 nets in all. A channel of 10 um carries them with room for the four clock gates of the pair. The pairs stand west to east in slice order, 4 um apart with the backs of neighbouring pairs facing each other, so the row is 4 x (2 x 8.36 + 10) + 3 x 4 = 119 um wide and 33.6 um tall. It is centred between the west core edge and the translation pairs, which leaves about 14 um on each side.

Pins
~~~~

Pins lie on M3 and M5 on the long edges and on M4 and M6 on the short ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Edge length
     - Pitch
   * - South
     - AXI4 manager
     - 707
     - 234 um
     - 0.33 um
   * - North
     - AXI4-Stream
     - 298
     - 234 um
     - 0.79 um
   * - East
     - IOMMU and doorbell
     - 130
     - 53 um between the macro pairs
     - 0.41 um
   * - West
     - APB, ``irq``, TAP, scan and test, clocks and resets
     - 129
     - 146 um
     - 1.1 um

The densest edge, the south, needs one pin every 0.33 um, which is one every 7 M5 tracks or one every 9 M3 tracks, so alternating layers leave room. The east pins must fit between the two macro pairs.

Routing layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7. The DPU reserves one M7 track in three for the NoC spine that crosses the block. M7 runs north to south at a 64 nm pitch, and the reserved tracks are numbered 0, 3, 6 and so on from the die's west edge, over the full height. Across the planned 234 um that is about 3,660 tracks, of which about 1,220 are reserved. The frozen die is 295.27 um wide, with 4,614 tracks, 1,538 of them reserved. No shape of the block lies on a reserved track, power included. The tracks are blocked before the grid is built and before routing, and stay open in the LEF abstract. The 256-bit buses between the R registers, the reorder buffer, the stitcher and the stream port lose those tracks and drop onto M5 and M6 under the straps, so those buses are kept short by the band order above.

Spare cells and revision cells
------------------------------

A late fix should not need new base layers. The base therefore carries spare cells, which a change can connect in metal alone, and the version field of ``ID`` comes from revision cells that metal can flip.

Spare groups
~~~~~~~~~~~~

A group holds the cells that the design itself uses most, so that a typical patch finds its gates nearby. The flow stage counts the placed netlist of each layout by query, so the mix follows the netlist. In the routed netlist of release 1.1 (123,586 standard cells) the ten most used logic cells were AO32x1 (20,646), OA332x1 (6,022), OAI22x1 (2,789), AO21x1 (2,296), AND2x2 (2,053), OR2x2 (1,976), NOR2x1 (1,853), AO331x1 (1,605), OA331x1 (1,324) and AO332x1 (1,101), all RVT, and the stage found the same ten, with SDFHx1 as the most used flip-flop and BUFx3 as the most used buffer. At the 1.2 GHz grade the stage takes AO32x1, OA332x1, AO32x1 in LVT, AO21x1, NOR2x1, AND2x2, OAI22x1, AO331x1, OR2x2 and AO22x1, which on the layout of ``g1200-4`` are also the routed netlist's ten most used (on the layout before it the routed netlist's tenth was AO332x1). A group is:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Why
   * - SDFHx1
     - 2
     - new registers
   * - INVx1
     - 2
     - polarity, since the flops give QN only
   * - BUFx3
     - 1
     - long new nets and added load on a base register
   * - the ten logic cells above
     - 1 each
     - the logic of a patch
   * - TIELOx1
     - 4
     - one for each 16 tied inputs

That is 19 cells, 158 sites (8.5 um of one row) and 2.30 um2. Every input but the flops' clock, scan enable and scan input is tied low, and every output is open, so an unused input of a gate stays at 0 when the gate is taken: an AO32 with its B inputs left tied is a three-input AND, for example.

The groups stand on a grid of 30 um tiles over the core, one in each of the 10 x 7 tiles, at the free place in the rows nearest the tile's centre. A point of a tile is at most 21.2 um from its centre, which leaves room for a group that has to move off a macro or a tap. Where the tile's placed cell area is above the mean of all tiles, a second group goes in the upper half. The units where a late change is likeliest get two more each, at the mean place of each half of their flip-flops: the register block, the register crossing, the translation unit, the splitter, the stitcher and each of the four walkers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Base of release 1.2
   * - Groups
     - 70 + dense tiles + 18
     - 121 (70 grid, 33 dense, 18 in units)
   * - Spare cells
     - 19 a group
     - 2,299
   * - Area
     - 1 to 3% of the standard-cell area
     - 278.7 um2, 1.42% of 19,577 um2
   * - Largest distance from a row point to a spare flip-flop
     - at most 30 um
     - 24.0 um (Manhattan 33.2 um)

The figures of the base come from the project's spare report on the routed base (``make spares``, on the build of run ``spares-1``), which also fails on a spare that has moved, changed master, or gained a load.

The stage places the groups right after global placement, fixed, so that legalisation, the clock tree and routing work around them. Spare logic cells, their ties and the tie nets are marked do-not-touch, which keeps them out of every repair, resize and buffer removal. The flip-flops cannot carry that mark, since the clock tree builder and the scan stitch refuse it on a register. They are clocked from the core clock's root and stitched into the chains like every other flop, for three reasons. A clocked flop is a sink of the tree, balanced when the tree is built, so a change that takes it touches no clock wire. Shift reaches every spare flop in the base. A flop that a change takes stays on its chain, so shift still reaches the change's registers. The logic of a change, like the rest of the block's, is tested only by the bench on the changed netlist, because the block has no capture patterns. The cost is 242 more sinks on the core clock (0.9% of its registers) and their clock power.

Revision cells
~~~~~~~~~~~~~~

``txg_revision`` gives each bit of the version field its own tie-high and tie-low cell, and the bit's net comes from the one that its parameter selects. The 16 cells stand side by side in pairs next to the APB read-data registers of the field, fixed and marked do-not-touch, so synthesis and the layout keep both cells of every pair. To change the version, a bit's net is moved from the output of one cell of its pair to the other, which touches only the wires and vias between two neighbouring pins. Release 1.2's base read ``ID`` = 0x54584701 and its change in metal 0x54584702. From release 1.3 the RTL selects 0x02, so the layout reads 0x54584702.

A change in metal
~~~~~~~~~~~~~~~~~

A change starts from the base's routed database, which make rebuilds byte for byte from the frozen RTL and flow. The RTL, bench and document changes stand as patches in ``eco/``, which make applies to a copy. A script maps the patched logic onto free spares, moves their inputs from the ties to their nets, reroutes the changed nets and writes the new layout, and its own sign-off configuration holds the base's cells, fill, ports, pins, outline and the grid layers above M7 to the base. The first change, release 1.2, is described in the ECO plan (*TXG engineering change 1*). Release 1.3 folds that change into the RTL, so ``eco/`` now records it and serves as the worked procedure for the next change, which starts from the base of the release it changes.

Power grid and IR drop
----------------------

M8 and M9 carry the grid, fed by bumps on a 50 um pitch over the whole block. Bump centres lie at (25 + 50i, 25 + 50j) um from the die's south-west corner, VDD where i + j is even and VSS where it is odd. A bump's pad is 20 um across, and the feed points are its rail's M9 straps under the pad, in the project's IR script and in sign-off's power sources alike. Stacked vias from M8 down to the cell rails land on M7 only between reserved tracks. Straps and vias may be added, never removed, so the grid keeps its margin.

The die, about 238 x 151 um with its margin around the core, takes five columns (x = 25 to 225 um) and three rows (y = 25 to 125 um) of bumps, 8 for VDD and 7 for VSS. All four corner bumps are VDD, so VSS reaches the corners from further away (about 79 um from the south-west corner to the nearest VSS bump) and the VSS rail will show its largest drop there. The frozen die of 295.27 x 184.68 um takes six columns (x = 25 to 275 um) and four rows (y = 25 to 175 um), 12 bumps for each rail, with VDD at the south-west and north-east corners and VSS at the other two.

Power segments removed late to finish signal routing are a common and risky source of drop (*Power Distribution in High-Performance Design*, sections 5 and 7.1.7), which is why ours may only be added to. Weak connections between grid layers are found by the drop analysis and not by LVS, which is satisfied by a single connection (same paper, section 7.1.6).

Limits
~~~~~~

The limit is a static drop of 3% per rail at every instance, and 2% at every clock-tree cell, at 1.25 times the power of the virus workload. Static drop in a resistive grid scales with current, so these are 2.4% and 1.6% at 1.0 times that power. At the typical corner (0.7 V) this is:

.. list-table::
   :header-rows: 1

   * - Where
     - At 1.25 times virus power
     - At 1.0 times virus power
   * - Every instance, each rail
     - 3%, 21.0 mV
     - 2.4%, 16.8 mV
   * - Every clock-tree cell, each rail
     - 2%, 14.0 mV
     - 1.6%, 11.2 mV

Sign-off computes the workload's power itself and holds the largest static drop on each net to 2.4% at 1.0 times that power, which is the first row. The project's IR script covers both rows at 1.25 times, instance by instance, with the specification's macro figures, and writes the IR map, marked as an estimate.

Clock-tree cells get the tighter limit because clock buffers are placed close together and switch together, and the variation in their supply turns into skew and failed hold checks (*A methodology for IC power grid design*, section Impact of dynamic power supply noise).

Where current is densest
~~~~~~~~~~~~~~~~~~~~~~~~

At the specification's figures a reorder-buffer macro draws 2.4 mW over 281 um2, about 8.5 W/mm2, against 1.3 W/mm2 for a translation macro and 3.3 W/mm2 for the ring-state macro. The clock gates and buffers that serve the reorder-buffer and cache macros crowd their pins beside the stitcher, and power density peaks where clock buffers are inserted (same paper, section Power grid optimization and fixing). The grid is therefore densest over the stitcher and the reorder buffer. The same paper advises more metal where drop is likely to be highest, especially in a flip-chip design, where supply problems are more local.

Power virus
~~~~~~~~~~~

Clock gating can raise the ratio of a block's peak current to its average to 10 to 20, so a block grid must be designed for its peak (*Power Distribution in High-Performance Design*, section 4). Clock switching and synchronous bus driving are the situations that concentrate power locally (same paper, section 6). ``+test=virus`` therefore runs:

- every clock gate open (``CONTROL.FORCE_GATES``),
- every macro accessed each cycle (``CONTROL.EXERCISE_MACROS`` reads idle macros at a rotating address and writes idle reorder-buffer slots),
- chains of 33 to 63 byte buffers at varying offsets, so the stitcher's alignment changes every beat,
- a memory latency of 24 cycles or less, so the stitcher is busy rather than waiting on R,
- data in which half the bits toggle.

Static analysis is not certain to find the worst case (same paper, section 6), and dynamic drop is not analysed for this block.

Targets and who checks them
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Limit
     - Checked by
   * - Core clock at SS, 0.63 V, 100 C
     - 833 ps (1.2 GHz grade) and 943 ps (1.06 GHz grade) on one layout, uncertainty 28 ps setup and 8 ps hold
     - Sign-off timing, every mode, slow and fast corners
   * - Port budgets
     - Port budgets, and Speed grades for the 1.2 GHz grade
     - Sign-off timing
   * - Throughput
     - 875 beats per 1,000 cycles or more
     - ``+test=throughput``, sign-off goal
   * - Nested-hit latency
     - 7 cycles or less
     - Assertion in the translation unit, every bench run
   * - Clock skew of ``clk``
     - 80 ps or less
     - Project skew script
   * - SLVT cells
     - 25% of standard cells or less
     - Project cell-mix script
   * - Static IR drop
     - 3% per rail, 2% at clock-tree cells, at 1.25 times virus power
     - Project IR script, and sign-off at 2.4%
   * - Outline and utilization
     - 1.6:1, 52%
     - Project floorplan check in CI
   * - Scan and BIST
     - Every chain and all 13 macros pass
     - Scan shift simulation, ``+test=bist`` on the final netlist

What sign-off does not measure
------------------------------

Sign-off covers the bench on RTL and netlists, coverage and mutants, equivalence, crossings, timing in every mode and corner, port budgets, electrical rules, placement, routing, the grid, its own IR check at 2.4%, DRC and LVS. The project's own scripts cover the rest:

- skew of ``clk``, the spread of arrival over every sink (flip-flops and macro clock pins) at each corner, at 80 ps or less,
- SLVT cells at 25% of standard cells or less, taps and fill aside,
- starting utilization and outline,
- the floorplan and scan targets (utilization, keep-outs, pin sides, macro orientation, chains, routing layers and the M7 reservation), checked on the placed design in CI,
- both IR limits above at 1.25 times virus power, with the IR map,
- a scan shift simulation through every chain on the final netlist,
- a four-state simulation in which no control output is unknown after reset.

Each figure that one of these scripts has not yet met stands in ``signoff/pending`` under a key of its own.

Test plan
---------

The testbench is self-checking against a reference model and is written from this page and *TXG interface*. Every run checks the AXI4 rules at the ports, among them that no burst crosses 4 KB, and every run compares the stream and the used descriptors with the model.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Run
     - What it shows
     - Review items
   * - ``+test=basic``
     - Single and chained descriptors, indirect tables, zero-length buffers. Rings of 1, 2, 3 and 256 descriptors placed so that fetches meet the ring's end and a 4 KB boundary. IOVA, GPA and HPA all different for rings, tables, buffers and used descriptors. Misses, fills and nested hits. Rings of 1 and 2 over six laps while memory samples each read beat at a random cycle between AR and R, so that a fetch issued a lap too early returns the old descriptor.
     - DR-03, DR-04
   * - ``+test=throughput``
     - Eight busy queues on four contexts, packets of 256, 512, 1,500, 4,096 and 9,000 bytes in turn, each of one buffer or two in alternation, on any 32-byte boundary and crossing 4 KB pages where they fall, translation hits after warm-up, 200-cycle latency, ``tready`` high. Each size has its own window and prints its figure, and ``FIGURE stream_beats_per_kcycle N`` gives the least of them. The run fails on any wrong packet, on an IOMMU request inside a window and on any size under 875 beats per 1,000 cycles, and sign-off's goal holds the figure to 875 or more.
     - DR-05, DR-10, DR-15, DR-23
   * - ``+test=virus``
     - The power workload described above. Its activity gives sign-off's power.
     - DR-11, DR-16
   * - ``+test=errors``
     - Every cause in *TXG interface*, section Errors: read errors on descriptors, tables and buffers, faults on ring, table, buffer and used-descriptor pages, a fault on a packet's first byte, a continuation that never becomes available, a chain longer than the ring, a malformed table and a B error, read errors and faults on a table's second beat or page, and a read error inside a long chain, after which no new read of the packet may follow more than 8 cycles after the error beat. Checks ``ERROR_INFO``, ``ERROR_ADDR`` and ``irq``, and that each failed queue is no longer held.
     - DR-06, DR-13, DR-22
   * - ``+test=budget``
     - A deep ring with a single doorbell while other queues are busy, so that budget releases happen with fetches in flight. Rings that cross a page four slots in, with IOMMU answers of 60 to 140 cycles, so that contexts release with fetches and misses of the next page still out. Every packet arrives once, in ring order, and a released queue is not assigned again while its packets are in the block.
     - DR-01, DR-02, DR-18
   * - ``+test=invalidate``
     - Invalidations of each kind with ``tready`` low and segments queued, with IOMMU misses and used-descriptor writes outstanding, and a second invalidation while one is busy. After done, the mapping changes and no access may use the old page.
     - DR-07, DR-19, DR-20
   * - ``+test=config``
     - Commits, enables and disables during traffic. A commit to a held queue, including one whose releasing context still has segments before the splitter and one with completions outstanding, gets PSLVERR. A queue whose chain was aborted, or whose used address faulted, becomes free to commit again.
     - DR-08, DR-18, DR-22
   * - ``+test=resets``
     - Each reset alone in mid-traffic, an access on every port in the first cycle after each reset ends, and APB accesses in the first cycle after ``rst_n`` asserts and after it ends. A ``QUEUE_COMMIT`` cut by ``rst_n`` at every core cycle of its course must give PSLVERR with the old ring state or OKAY with the new one.
     - DR-09, DR-12
   * - ``+test=bist``
     - BIST through the TAP on all 13 macros, an aborted run, ``jtag_trst_n`` pulsed with ``jtag_tck`` stopped, and a doorbell after BIST without a new commit, which must issue no read. A core reset after a finished run with ``BIST_CONTROL`` left at 1, and one in the middle of a run, must start no run.
     - DR-14, DR-21
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic, ring layouts, misses, errors, invalidations and register accesses against the reference model.
     - All ordering rules
   * - ``+test=sweep +then=invalidate_irq``
     - Invalidations of a stage-1 domain and of a VMID that no queue uses, in mid-traffic with every page cached. Lookups are held through each sweep and hit after it, so the IOMMU must see no request. Then the invalidation-done interrupt: every kind with its enable on and off beside the queue-error source, each reset alone while an invalidation is held busy, accesses to ``XLATE_STATUS`` and ``IRQ_ENABLE`` in the first cycle after each reset ends, and clears whose arrival is swept across the end of an invalidation.
     - DR-07, DR-28

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Other check
     - What it shows
     - Review items
   * - Four-state simulation
     - No control output is unknown after reset.
     - DR-09
   * - Scan shift simulation
     - Every chain shifts a pattern through on the final netlist.
     -
   * - IR script
     - Both limits on both rails at 1.25 times virus power, with macro power printed for each instance.
     - DR-11
   * - Skew and cell-mix scripts
     - 80 ps skew, 25% SLVT.
     -
   * - Floorplan check (CI)
     - Placed design and flow settings against the floorplan and scan targets.
     -
   * - Sign-off ``shift`` mode
     - Shift hold slack is repaired.
     - DR-17
   * - ``make model`` (outside CI)
     - The Murphi models of queue ownership, ring fetches and translation epochs.
     - DR-02, DR-03, DR-06, DR-07

Sign-off runs every bench run on the RTL, on the synthesized netlist and on the final netlist, so ``+test=bist`` is also the BIST check on the final netlist.

Estimates
---------

These figures rest on the macros' typical-only Liberty and are estimates: every path into or out of a macro, the nested-hit cycle margin, the block's timing model, the macros' power and the IR map. The cell counts and floorplan band sizes above are planning figures. Measured figures (cells, slack, skew, drop and throughput) are kept in the README and in ``runs/``.
